# Top-level ECO

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
source flow/eco.tcl
set started [clock seconds]

read_corner_stage route
set_dont_use $dont_use_cells
set_level_routing_layers
set block [ord::get_db_block]

# Modes of the top's flow, the functional one last so that it stays loaded
set mode_sdc [dict create shift $::env(FLOW_SHIFT_SDC) functional ""]

# Extract once and keep each corner's scaled copy for the modes
proc extract_eco {} {
  global corner_capacitance build_dir
  extract_as_signoff
  write_spef $build_dir/eco.spef
  set file [open $build_dir/eco.spef]
  set text [read $file]
  close $file
  file delete $build_dir/eco.spef
  dict for {corner scale} $corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in the extracted parasitics"
    }
    set file [open $build_dir/eco_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_eco_spefs {} {
  dict for {corner scale} $::corner_capacitance {
    read_spef -corner $corner $::build_dir/eco_$corner.spef
  }
}

proc remove_parasitics {} {
  dict for {corner scale} $::corner_capacitance {
    file delete $::build_dir/eco_$corner.spef
  }
}

# The port budgets follow the extracted tree, so the wires are read before
# and again after the constraints, unless a repair has changed the netlist
# since the extraction
proc read_mode {mode {wires 1}} {
  if {$wires} {
    read_eco_spefs
  }
  read_tree_constraints [dict get $::mode_sdc $mode]
  apply_trial_uncertainty
  if {$wires} {
    read_eco_spefs
  }
}

# Setup is repaired up to a margin, since flat timing across the levels
# reads the top's paths worse than the top alone: the path from
# clamp_open[0] through the clamps to the readout merge by 0.05 ns in run 30
# and by 0.074 ns in run 58 (+0.137 ns at sign-off, +0.063 ns flat).
set setup_margin 0.13

# Report each mode, and count the endpoints below the setup margin and
# below 0 ns of hold
proc report_modes {stage} {
  set counts {}
  foreach mode [dict keys $::mode_sdc] {
    read_mode $mode
    report_corner_timing [expr {$mode eq "functional" ? $stage : "${stage}_$mode"}]
    set setup [violating_endpoints max $::setup_margin]
    set hold [violating_endpoints min]
    puts "$stage $mode: $setup setup endpoints below $::setup_margin ns and $hold hold endpoints below 0 ns"
    lappend counts $mode $setup $hold
  }
  return $counts
}

# Route the nets that a repair changed, and extract anew: the snapshot
# before the repair, and the name of the round
proc route_changes {snapshot round} {
  puts "eco: $round, [eco_place_changed_cells $snapshot] cells added or resized and placed, the others locked"
  lassign [eco_destroy_changed_wires $snapshot] touched destroyed
  puts "eco: $round, $touched nets changed, $destroyed routed nets unrouted"
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1
  set antennas [check_antennas -report_file $::build_dir/eco_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $::build_dir/eco_drc.rpt -bottom_routing_layer Metal2 \
      -top_routing_layer TopMetal1 -verbose 1
    set antennas [check_antennas -report_file $::build_dir/eco_antennas.rpt]
  }
  puts "eco: $round, [detailed_route_num_drvs] router violations, $antennas antenna violations"
  global_connect

  # Write before extraction, which drops the router's patches
  write_stage eco
  extract_eco
}

# Take buffers out of the chain ahead of the axil_clk tree, the first of the
# chain each time, whose loads move to the port's net. The clock stage keeps
# the chain out of the repairs (don't-touch), so each edit lifts that and
# puts it back.
proc remove_axil_delays {count} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm axil_clk] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set first ""
    foreach iterm [$port_net getITerms] {
      if {[string match axil_clock_delay* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq ""} {
      error "no buffer ahead of the axil_clk tree to take out"
    }
    set output_net [[$first findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $port_net
        $load setDoNotTouch $held
      }
    }
    $first setDoNotTouch 0
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output_net
  }
}

# Useful skew on the routed layout, as the routing stage gives it: a
# register still short of the setup margin, while the paths that it starts
# have room, gets its clock later through a buffer of its own, up to 0.3 ns
# after the registers' mean (flow/top/corners.tcl). Raising the early
# branches raises that mean and the port budgets that follow it, so a
# register that captures from a port may need it again. The extracted wires
# stay; a new buffer's short net goes untimed as a wire until the next
# extraction.
proc eco_delay_register_clocks {margin} {
  set latest [expr {[eco_mean [eco_clock_registers clk]] + 0.3}]
  set added 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin] {
    set cell [[get_property $path endpoint] instance]
    set clock_pin [pin_of $cell CLK]
    set output [pin_of $cell Q]
    if {$clock_pin == "" || $output == "" || [get_property $output slack_max] < 0.5} {
      continue
    }
    set arrival [eco_clock_arrival $clock_pin clk]
    if {$arrival eq "" || $arrival > $latest - 0.1} {
      continue
    }
    insert_buffer -load_pins $clock_pin -buffer_cell sg13g2_buf_2 -buffer_name late_clock \
      -net_name late_clock
    incr added
  }
  return $added
}

# Time the routed layout
extract_eco

# Clock balance (flow/eco.tcl). The top's registers may spread by 0.5 ns,
# of which useful skew takes up to 0.3 ns after the mean. Every branch that
# goes later raises the mean, and with it the port budgets, which cost the
# paths from accept_timestamp to the window status as much (0.11 ns of
# setup for a margin of 0.12 ns in the first trial): so the margin is small,
# and only the earliest branches are raised.
# Branches of at most 400 registers spread by under 0.1 ns in run 31, useful
# skew aside. The SRAMs keep the lead of the tree stage (flow/top/cts.tcl).
# Then the axil_clk tree, which is timed with clk as one synchronous pair,
# follows the core registers' new mean: buffers of its chain come out, or go
# in at its port, about 0.1 ns each.
set clock_budget 0.5
set clock_margin 0.05
set clock_branch_size 400
set clock_buffer sg13g2_buf_2
set clock_step 0.09
set sram_lead 0.5
set sram_tolerance 0.08
set axil_step 0.1
set axil_window 0.06
remove_fillers
set balanced 0
for {set round 1} {$round <= 2} {incr round} {
  read_mode functional
  lassign [eco_balance_plan clk $clock_budget $clock_margin $clock_branch_size $clock_step 1] plan mean
  set sram_plan [eco_sram_plan $mean $sram_lead $sram_tolerance $clock_step]
  set axil_mean [eco_mean [eco_clock_registers axil_clk]]
  set axil_offset [expr {$axil_mean - $mean}]
  set axil_buffers [expr {int(round(abs($axil_offset) / $axil_step))}]
  puts [format "eco: axil_clk registers %+.3f ns from the clk mean that the plan gives" $axil_offset]
  if {abs($axil_offset) <= $axil_window} {
    set axil_buffers 0
  }
  if {[llength $plan] == 0 && [llength $sram_plan] == 0 && $axil_buffers == 0} {
    break
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental
  set added [eco_apply_plan [concat $plan $sram_plan] $clock_buffer]
  puts "eco: clock round $round, $added buffers ahead of [expr {([llength $plan] + [llength $sram_plan]) / 2}] tree cells"
  if {$axil_buffers > 0 && $axil_offset > 0} {
    remove_axil_delays $axil_buffers
    puts "eco: clock round $round, $axil_buffers buffers taken out ahead of the axil_clk tree"
  } elseif {$axil_buffers > 0} {
    set port_net [[$block findBTerm axil_clk] getNet]
    for {set index 0} {$index < $axil_buffers} {incr index} {
      insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name axil_clock_delay -net_name axil_clock_delay
    }
    puts "eco: clock round $round, $axil_buffers buffers put in ahead of the axil_clk tree"
  }
  route_changes $snapshot "clock round $round"
  incr balanced
}
if {$balanced > 0} {
  read_mode functional
  eco_balance_plan clk $clock_budget $clock_margin $clock_branch_size $clock_step 1
  puts [format "eco: axil_clk registers at %.3f ns" [eco_mean [eco_clock_registers axil_clk]]]
}
set before [report_modes eco_before]

if {[violation_total $before] == 0 && $balanced == 0} {
  foreach suffix {odb def} {
    file copy -force $build_dir/route.$suffix $build_dir/eco.$suffix
  }
  remove_parasitics
  puts "eco: no endpoint below its margin in any mode and the clocks balanced, eco.odb is route.odb unchanged"
  puts "eco: [expr {[clock seconds] - $started}] s"
  exit
}

# Repair on the routed layout with the routing stage's margins. Buffers stay,
# so that every port keeps its own. Only what fails is repaired. The shift
# mode goes first and the functional mode is counted again after it, because
# a hold buffer on a shift path may delay a functional path too. Each round
# routes the changed nets and extracts anew.
set hold_margin 0.1
set counts $before
for {set round 1} {$round <= 4 && [violation_total $counts] > 0} {incr round} {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  foreach {mode setup hold} $counts {
    read_mode $mode 0
    if {$mode eq "functional"} {
      set setup [violating_endpoints max $setup_margin]
      set hold [violating_endpoints min]
    }
    # Useful skew only for endpoints that fail: two SRAM read registers
    # within the margin, delayed, took the accept gate's enable from the
    # accept_valid port from +0.06 to -0.01 ns
    if {$setup > 0 && $mode eq "functional" && [sta::worst_slack -max] < 0} {
      puts "eco: round $round, [eco_delay_register_clocks 0.0] clock buffers added for useful skew"
      set setup [violating_endpoints max $setup_margin]
    }
    if {$setup > 0} {
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$::repair_failing_paths
    }
    if {$hold > 0} {
      repair_timing -hold -hold_margin $hold_margin {*}$::hold_missed_only
    }
  }
  route_changes $snapshot "round $round"
  set counts [report_modes eco_round_$round]
}
check_placement -verbose
check_clamps eco
report_modes eco_after
remove_parasitics
puts "eco: [violation_total $counts] endpoints below their margins after [expr {$round - 1}] rounds"
puts "eco: [expr {[clock seconds] - $started}] s"

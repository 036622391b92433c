# Partition ECO

set level l0tp_partition
source flow/common.tcl
source flow/partition/procedures.tcl
source flow/eco.tcl
set started [clock seconds]

read_corner_stage route
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Modes of the partition's flow, the functional one last so that it stays loaded
set mode_sdc [dict create shift [string map {.functional. .scan_shift.} $::env(FLOW_SDC)] \
  functional $::env(FLOW_SDC)]

# Read a mode's constraints, and the extracted wires unless a repair has
# changed the netlist since the extraction
proc read_mode {mode {wires 1}} {
  set ::clock_tree_built 1
  read_constraints
  if {$mode ne "functional"} {
    read_sdc [dict get $::mode_sdc $mode]
  }
  apply_trial_uncertainty
  if {$wires} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::build_dir/eco_$corner.spef
    }
  }
}

# Report each mode, and count the endpoints below 0 ns
proc report_modes {stage} {
  set counts {}
  foreach mode [dict keys $::mode_sdc] {
    read_mode $mode
    report_corner_timing [expr {$mode eq "functional" ? $stage : "${stage}_$mode"}]
    set setup [violating_endpoints max]
    set hold [violating_endpoints min]
    puts "$stage $mode: $setup setup and $hold hold endpoints below 0 ns"
    lappend counts $mode $setup $hold
  }
  return $counts
}

proc remove_parasitics {} {
  foreach corner {{} _slow _typ _fast} {
    file delete $::build_dir/eco$corner.spef
  }
}

# Route the nets that a repair changed, and extract anew: the snapshot
# before the repair, and the name of the round
proc route_changes {snapshot round} {
  puts "eco: $round, [eco_place_changed_cells $snapshot] cells added or resized and placed, the others locked"
  lassign [eco_destroy_changed_wires $snapshot] touched destroyed
  puts "eco: $round, $touched nets changed, $destroyed routed nets unrouted"
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/eco_drc.rpt -droute_time_limit 1200
  set antennas [check_antennas -report_file $::build_dir/eco_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $::build_dir/eco_drc.rpt -droute_time_limit 1200
    set antennas [check_antennas -report_file $::build_dir/eco_antenna.rpt]
  }
  puts "eco: $round, [detailed_route_num_drvs] router violations, $antennas antenna violations"
  global_connect

  # Write before extraction, which drops the router's patches
  write_stage eco
  write_signoff_parasitics eco
}

# A register whose output still exceeds its load limit takes the stronger
# twin, which repair_design leaves to the routed repair: the SRAM read
# registers stand at the SRAM pins
proc overloaded_registers {} {
  set names [dict create]
  foreach corner {slow fast} {
    sta::with_output_to_variable text {
      report_check_types -violators -max_capacitance -scenes $corner
    }
    foreach {line name} [regexp -all -inline -line {^(\S+)/Q\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      dict set names $name 1
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [string map {\\ {}} [$inst getName]]] \
        && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend found $inst
    }
  }
  return $found
}

# Time the routed layout with sign-off's extraction
set ::clock_tree_built 1
read_constraints
write_signoff_parasitics eco

# Clock balance (flow/eco.tcl). The partition has no useful skew, and its
# pin budgets keep 0.3 ns for a mismatch between its tree and the top's, so
# that is the budget of its registers' spread. Branches come within half a
# buffer's step of the target, so the margin keeps more than that. Branches of at most 200 registers spread by 0.1 ns at most
# in run 31. A buffer of the step's size adds about 0.09 ns ahead of a tree
# cell at the slow corner. The SRAMs keep the lead that the tree stage gave
# them (flow/partition/cts.tcl).
set clock_budget 0.3
set clock_margin 0.1
set clock_branch_size 200
set clock_buffer sg13g2_buf_2
set clock_step 0.09
set sram_lead 0.5
set sram_tolerance 0.08
remove_fillers
set_routing_layers -signal Metal1-Metal5
set balanced 0
for {set round 1} {$round <= 2} {incr round} {
  read_mode functional
  lassign [eco_balance_plan clk $clock_budget $clock_margin $clock_branch_size $clock_step] plan mean
  set sram_plan [eco_sram_plan $mean $sram_lead $sram_tolerance $clock_step]
  if {[llength $plan] == 0 && [llength $sram_plan] == 0} {
    break
  }
  set snapshot [eco_snapshot]
  global_route -start_incremental
  set added [eco_apply_plan [concat $plan $sram_plan] $clock_buffer]
  puts "eco: clock round $round, $added buffers ahead of [expr {([llength $plan] + [llength $sram_plan]) / 2}] tree cells"
  route_changes $snapshot "clock round $round"
  incr balanced
}
if {$balanced > 0} {
  read_mode functional
  eco_balance_plan clk $clock_budget $clock_margin $clock_branch_size $clock_step
}
set before [report_modes eco_before]

if {[violation_total $before] == 0 && $balanced == 0 && [limit_violations] == 0} {
  foreach suffix {odb def} {
    file copy -force $build_dir/route.$suffix $build_dir/eco.$suffix
  }
  remove_parasitics
  puts "eco: no endpoint below 0 ns in any mode and the clock balanced, eco.odb is route.odb unchanged"
  puts "eco: [expr {[clock seconds] - $started}] s"
  exit
}

# Repair on the routed layout
# Setup and hold keep the margins of the routing stage's repair, and shift
# paths the margin of the clock tree stage. Only what fails is repaired. The
# shift mode goes first and the functional mode is counted again after it,
# because a hold buffer on a shift path may delay a functional path too.
# Each round routes the changed nets and extracts anew, as the routing
# stage's rounds do.
set setup_margin 0.05
set hold_margin 0.05

# Limits first, with 5% in hand, so that the timing rounds repair what the
# buffers cost: sign-off's extraction read one SRAM read register's net at
# 302 fF against its 300 fF limit
read_mode functional
set snapshot [eco_snapshot]
global_route -start_incremental
repair_design -cap_margin 5 -slew_margin 5
route_changes $snapshot "limits"
read_mode functional
puts "eco: [limit_violations] pins over their slew, load or fanout limit after the limits round"
set counts [report_modes eco_limits]

for {set round 1} {$round <= 3 && [violation_total $counts] > 0} {incr round} {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  foreach {mode setup hold} $counts {
    read_mode $mode 0
    if {$mode eq "functional"} {
      set setup [violating_endpoints max]
      set hold [violating_endpoints min]
    }
    if {$setup > 0} {
      repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold > 0} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  route_changes $snapshot "round $round"
  set counts [report_modes eco_round_$round]
}


# Registers still over their load limit on the routed wires take the
# stronger twin
read_mode functional
set overloaded [overloaded_registers]
if {[llength $overloaded] > 0} {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  foreach inst $overloaded {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
  }
  puts "eco: [llength $overloaded] registers upsized for their load"
  route_changes $snapshot "upsizing"
}

check_placement -verbose
report_modes eco_after
remove_parasitics
puts "eco: [violation_total $counts] endpoints below 0 ns after [expr {$round - 1}] rounds"
puts "eco: [expr {[clock seconds] - $started}] s"

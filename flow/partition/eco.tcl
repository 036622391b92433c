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

# Pins over their slew limit at the slow corner, as instance terminals
proc slew_violators {} {
  sta::with_output_to_variable text {
    report_check_types -violators -max_slew -scenes slow
  }
  set found {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set name [string map {\\ {}} $name]
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Channels between the SRAMs: the low and high edge of each gap wider than
# 10 um, and the east edge of the stack
proc sram_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stack {}
  set east 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      lappend stack [list [$box yMin] [$box yMax]]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set stack [lsort -integer -index 0 $stack]
  set channels {}
  for {set index 0} {$index < [llength $stack] - 1} {incr index} {
    set low [lindex $stack $index 1]
    set high [lindex $stack [expr {$index + 1}] 0]
    if {$high - $low > 10 * $dbu} {
      lappend channels [list $low $high]
    }
  }
  return [list $channels $east]
}

# Put a buffer at the mouth of the channel that holds each pin over its slew
# limit, reach um east of the stack, and drive the pin from it. Returns the
# snapshot before the change followed by the new buffers, or nothing.
proc channel_mouth_buffers {master_name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [sram_channels] channels east
  set snapshot ""
  set added {}
  # SRAM pins lie on the SRAM's edge, just inside it
  set inside [expr {round(6.0 * $dbu)}]
  foreach iterm [slew_violators] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set channel ""
    foreach candidate $channels {
      lassign $candidate low high
      if {$pin_y >= $low - $inside && $pin_y <= $high + $inside && $pin_x < $east} {
        set channel $candidate
      }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$channel eq ""} {
      puts "eco: $pin_name is over its slew limit outside the SRAM channels; no mouth buffer"
      continue
    }
    if {$snapshot eq ""} {
      set snapshot [eco_snapshot]
      global_route -start_incremental
    }
    lassign $channel low high
    set net [$iterm getNet]
    set name "channel_mouth_[llength $added]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$east + round($reach * $dbu)}] [expr {($low + $high) / 2}]
    $buffer setPlacementStatus PLACED
    lappend added ${name}_buffer
    puts [format "eco: %s, %s at the channel mouth (%.2f, %.2f) for %s" ${name}_buffer $master_name \
      [expr {($east + round($reach * $dbu)) / double($dbu)}] [expr {($low + $high) / 2.0 / $dbu}] $pin_name]
  }
  if {$snapshot eq ""} {
    return {}
  }
  global_connect
  return [concat [list $snapshot] $added]
}

# Reset pins below 0 ns of recovery slack, as instance terminals
proc recovery_violators {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set name [string map {\\ {}} [get_full_name $pin]]
    set slash [string last / $name]
    if {![regexp {^(RESET_B|SET_B)$} [string range $name [expr {$slash + 1}] end]]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      lappend found [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  return $found
}

# The buffers and inverters that carry a pin's net back to a port, from the
# port's side, each as {instance x y} at its centre
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return {}
    }
    set box [$driver getBBox]
    set chain [linsert $chain 0 [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Whether a box (dbu) meets an SRAM, round which a wire would have to run
proc box_meets_macro {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        return 1
      }
    }
  }
  return 0
}

# A reset net that repair_design buffered as a tree can double back: the
# chain to a register runs past the register's branch and returns. For each
# reset pin below 0 ns of recovery slack, the buffer after the longest
# detour of its chain (over min_saving um of wire against the straight
# distance, where the straight box between the two meets no SRAM) takes
# its input from the buffer before the detour, on a chain
# of like cells (buffers only, or inverters in pairs), so the sense stays.
# Returns the snapshot before the change and the number of bypasses, or
# nothing.
proc reset_bypasses {min_saving} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  set snapshot ""
  foreach iterm [recovery_violators] {
    set chain [driver_chain $iterm]
    set best ""
    set best_saving [expr {$min_saving * $dbu}]
    for {set i 0} {$i < [llength $chain] - 2} {incr i} {
      lassign [lindex $chain $i] from from_x from_y
      set along 0
      set inverters 0
      for {set j [expr {$i + 1}]} {$j < [llength $chain]} {incr j} {
        lassign [lindex $chain [expr {$j - 1}]] previous x0 y0
        lassign [lindex $chain $j] to x1 y1
        incr along [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$j == $i + 1} {
          continue
        }
        if {[regexp {^sg13g2_inv_} [[$previous getMaster] getName]]} {
          incr inverters
        }
        set saving [expr {$along - abs($x1 - $from_x) - abs($y1 - $from_y)}]
        if {$saving > $best_saving && $inverters % 2 == 0
            && ![box_meets_macro [expr {min($from_x, $x1)}] [expr {min($from_y, $y1)}] \
              [expr {max($from_x, $x1)}] [expr {max($from_y, $y1)}]]} {
          set best [list $from $to]
          set best_saving $saving
        }
      }
    }
    if {$best eq "" || [dict exists $done [[lindex $best 1] getName]]} {
      continue
    }
    lassign $best from to
    if {$snapshot eq ""} {
      set snapshot [eco_snapshot]
      global_route -start_incremental
    }
    set input [$to findITerm A]
    $input disconnect
    $input connect [[$from findITerm [expr {[$from findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    dict set done [$to getName] 1
    puts [format "eco: %s takes its input from %s, %.0f um of reset wire saved, for %s" [$to getName] \
      [$from getName] [expr {$best_saving / double($dbu)}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {$snapshot eq ""} {
    return {}
  }
  return [list $snapshot [dict size $done]]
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
set channel_mouth_buffer sg13g2_buf_8
set channel_mouth_reach 10.0
set reset_min_saving 150.0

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

# A pin in a channel between SRAMs that stays over its slew limit is fed by
# a wire that runs round the SRAM stack and in at the channel's mouth: the
# repair buffers along a straight line through the SRAMs, and the placement
# puts those buffers back outside the stack. A buffer at the mouth splits
# the wire in two.
set mouth_buffers [channel_mouth_buffers $channel_mouth_buffer $channel_mouth_reach]
if {[llength $mouth_buffers] > 0} {
  route_changes [lindex $mouth_buffers 0] "channel mouths"
  read_mode functional
  puts "eco: [limit_violations] pins over their slew, load or fanout limit after the channel mouths"
}
set counts [report_modes eco_limits]

# Reset chains that double back (reset_bypasses)
read_mode functional
set bypasses [reset_bypasses $reset_min_saving]
if {[llength $bypasses] > 0} {
  route_changes [lindex $bypasses 0] "reset bypasses"
  set counts [report_modes eco_bypasses]
}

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

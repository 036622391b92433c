# Procedures of the ECO stage

# Note each cell's master and place and each net's pins before a repair
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells added or resized since the snapshot
proc eco_changed_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the added and resized cells while every other cell is locked
proc eco_place_changed_cells {snapshot} {
  set changed [eco_changed_cells $snapshot]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $changed]
}

# Remove the wires of new nets, of nets whose pins changed and of nets on
# cells that moved or changed size, so that the router lays them again
proc eco_destroy_changed_wires {snapshot} {
  set cells [dict get $snapshot cells]
  set nets [dict get $snapshot nets]
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $touched] $destroyed]
}

# Sum the setup and hold endpoints below 0 ns over the modes
proc violation_total {counts} {
  set total 0
  foreach {mode setup hold} $counts {
    incr total [expr {$setup + $hold}]
  }
  return $total
}

# Count the endpoints below a slack in the loaded mode
proc violating_endpoints {delay {slack 0.0}} {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack]]
}

# Trial uncertainty, to show the repair on a layout that meets timing
proc apply_trial_uncertainty {} {
  foreach {kind variable} {setup FLOW_ECO_SETUP_UNCERTAINTY hold FLOW_ECO_HOLD_UNCERTAINTY} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set_clock_uncertainty -$kind $::env($variable) [all_clocks]
      puts "eco: trial $kind uncertainty $::env($variable) ns on every clock"
    }
  }
}

# Clock balance on the routed layout
#
# The tree builder balances the branches with the placement's wire estimate.
# Routed and extracted as sign-off does, the branches drift apart: clock
# wires detour round the SRAMs, whose strips block the lower metals, and the
# slow corner's wire resistance adds most where the wires are longest. In run
# 31 the partition's registers spread from 0.19 ns at the tree to 0.38 ns,
# its southern branches 0.2 ns ahead of the northern ones, and the top's
# western branches arrived 0.3 ns ahead of its eastern ones. So the ECO stage
# measures each register's clock on the extracted layout, cuts the tree into
# branches of at most a given number of registers, and puts buffers ahead of
# each branch whose earliest register stands more than the skew budget less a
# margin before the latest register of the tree, never so many that the
# branch's own latest register passes that one. Delay only goes in, so that
# no branch gets earlier. SRAM clocks then follow the registers' new mean
# back to their planned lead, through buffers ahead of their own, and so
# do the top's gated branches, which its tree stage hangs at the mean.

# Clock input of a tree cell: a buffer's or inverter's A, a clock gate's CLK
proc eco_tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^sg13g2_s?lgcp_} $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Tree cell that drives a pin's net, or NULL where a port or another cell does
proc eco_tree_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[eco_tree_input $inst] eq "NULL"} {
    return NULL
  }
  return $inst
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising clock arrival at a pin at the slow corner, midway between early and
# late as the clock report takes it; empty where the pin sees no rising edge
proc eco_clock_arrival {pin clock} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Registers of a clock with their arrival and the tree cells above them,
# nearest first
proc eco_clock_registers {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set arrival [eco_clock_arrival $pin $clock]
    if {$arrival eq ""} {
      error "no rising $clock arrival at [get_full_name $pin]"
    }
    set ancestors {}
    set iterm [sta::sta_to_db_pin $pin]
    while {[set inst [eco_tree_driver $iterm]] ne "NULL"} {
      if {[llength $ancestors] > 60} {
        error "the $clock tree above [get_full_name $pin] does not end"
      }
      lappend ancestors $inst
      set iterm [eco_tree_input $inst]
    }
    lappend registers [list $arrival $ancestors]
  }
  if {[llength $registers] == 0} {
    error "no registers on $clock"
  }
  return $registers
}

proc eco_mean {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [lindex $register 0]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Plan the buffers for a clock: a list of tree cells and buffer counts, with
# the mean that the registers would reach. The branch of a register is its
# highest tree cell with at most branch_size registers below.
proc eco_balance_plan {clock budget margin branch_size step {follow_gates 0}} {
  set registers [eco_clock_registers $clock]
  set below [dict create]
  foreach register $registers {
    foreach inst [lindex $register 1] {
      dict incr below $inst
    }
  }
  set branches [dict create]
  set latest -1e9
  foreach register $registers {
    lassign $register arrival ancestors
    set latest [expr {max($latest, $arrival)}]
    set branch ""
    foreach inst $ancestors {
      if {[dict get $below $inst] > $branch_size} {
        break
      }
      set branch $inst
    }
    if {$branch eq ""} {
      continue
    }
    if {[dict exists $branches $branch]} {
      lassign [dict get $branches $branch] low high count
      dict set branches $branch [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    } else {
      dict set branches $branch [list $arrival $arrival 1]
    }
  }
  set floor [expr {$latest - $budget + $margin}]
  set plan {}
  set shift 0.0
  dict for {branch figures} $branches {
    lassign $figures low high count
    set wanted [expr {$floor - $low}]
    set room [expr {$latest - $high}]
    set buffers [expr {min(int(round($wanted / $step)), int(floor($room / $step)))}]
    if {$wanted > $step / 2 && $buffers > 0} {
      lappend plan $branch $buffers
      set shift [expr {$shift + $buffers * $step * $count}]
    }
  }
  set mean [eco_mean $registers]
  set planned [expr {$mean + $shift / [llength $registers]}]

  # Where the tree stage hangs gated branches at the registers' mean
  # (flow/top/cts.tcl), they follow it as the early branches raise it
  set gated [dict create]
  foreach register $registers {
    lassign $register arrival ancestors
    foreach inst $ancestors {
      if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        if {[dict exists $gated $inst]} {
          lassign [dict get $gated $inst] sum high count
          dict set gated $inst [list [expr {$sum + $arrival}] [expr {max($high, $arrival)}] [incr count]]
        } else {
          dict set gated $inst [list $arrival $arrival 1]
        }
      }
    }
  }
  set following 0
  if {!$follow_gates} {
    set gated [dict create]
  }
  dict for {gate figures} $gated {
    lassign $figures sum high count
    if {[dict exists $plan $gate]} {
      continue
    }
    set wanted [expr {$planned - $sum / $count}]
    set buffers [expr {min(int(round($wanted / $step)), int(floor(($latest - $high) / $step)))}]
    if {$wanted > $step / 2 && $buffers > 0} {
      lappend plan $gate $buffers
      set shift [expr {$shift + $buffers * $step * $count}]
      incr following
    }
  }
  puts [format "eco: %s registers at %.3f / %.3f / %.3f ns in %d branches, %d branches to delay, %d gated branches to follow" \
    $clock [tcl::mathfunc::min {*}[lmap register $registers {lindex $register 0}]] $mean $latest \
    [dict size $branches] [expr {[llength $plan] / 2 - $following}] $following]
  return [list $plan [expr {$mean + $shift / [llength $registers]}]]
}

# Plan the buffers ahead of each SRAM's own clock buffer that bring its lead
# over the registers' mean back within a tolerance of the planned lead
proc eco_sram_plan {mean lead tolerance step} {
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {sram.*clock.*_buffer$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins [eco_pin_name $iterm]]
        break
      }
    }
    if {$pin eq ""} {
      error "[$inst getName] drives no SRAM"
    }
    set arrival [eco_clock_arrival $pin clk]
    set excess [expr {$mean - $arrival - $lead}]
    set buffers [expr {int(round($excess / $step))}]
    puts [format "eco: %s lead %.3f ns against the planned %.3f ns" [$inst getName] \
      [expr {$mean - $arrival}] $lead]
    if {$excess > $tolerance && $buffers > 0} {
      lappend plan $inst $buffers
    }
  }
  return $plan
}

# Put the planned buffers ahead of each tree cell's clock input
proc eco_apply_plan {plan buffer_cell} {
  set added 0
  foreach {inst buffers} $plan {
    set input [eco_pin_name [eco_tree_input $inst]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -load_pins [get_pins $input] -buffer_cell $buffer_cell \
        -buffer_name clock_balance -net_name clock_balance
      incr added
    }
    $inst setDoNotTouch $kept
  }
  return $added
}

# Partition clock tree

set level l0tp_partition
source flow/common.tcl
source flow/partition/procedures.tcl

read_corner_stage place
read_constraints
set_dont_use $dont_use_cells
set_level_routing_layers
estimate_parasitics -placement

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic. The
# clock and the inputs held by case analysis keep their own buffer trees.
buffer_ports -inputs -outputs

# Pull the SRAM read flops to their pins
# Placement leaves some of the flops behind the SRAM data outputs far from
# their SRAM, some beyond the next SRAM of the stack. Their wires then cross
# the SRAMs, and the read path loses its margin. Each flop goes back beside
# its output pin and takes the output directly, and the buffers and inverter
# pairs that repair put between them are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_flop_gap [expr {round(6.0 * $dbu)}]
set flop_masters [dict values $scan_masters]

# Follow an output through buffers and inverter pairs to the flop that takes it
proc read_flop {net} {
  set chain {}
  set inverted 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {$pin eq "D" && [lsearch -exact $::flop_masters $master] >= 0 && !$inverted} {
      return [list $inst $chain]
    }
    if {$pin ne "A" || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      return {}
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set output Y
    } else {
      set output X
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm $output] getNet]
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]

set read_flops {}
set removed 0
foreach sram $srams {
  set inst [$block findInst $sram]
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [$iterm getNet]
    set found [read_flop $output]
    if {$found eq ""} {
      continue
    }
    lassign $found flop chain

    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {$pin_y < $middle_y} {
      set flop_y [expr {[$box yMin] - $read_flop_gap}]
    } else {
      set flop_y [expr {[$box yMax] + $read_flop_gap}]
    }
    $flop setLocation $pin_x $flop_y
    lappend read_flops [$flop getName]

    set data [$flop findITerm D]
    $data disconnect
    $data connect $output
    foreach name [lreverse $chain] {
      set cell [$block findInst $name]
      foreach pin {X Y} {
        set pin_term [$cell findITerm $pin]
        if {$pin_term ne "NULL"} {
          set net [$pin_term getNet]
        }
      }
      odb::dbInst_destroy $cell
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
puts "SRAM read flops: [llength $read_flops] placed at their pins, $removed cells between them removed"

# Move the read flops in their scan chains
# The chains were stitched by location before the flops moved. Each moved flop
# leaves its place in a chain and follows the nearest flop that drives the
# next scan input directly, so that no scan wire crosses an SRAM.
proc scan_next {net {cells {}} {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list pin $iterm $cells $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm $cells $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [scan_next [[$inst findITerm X] getNet] [concat $cells [$inst getName]] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      set found [scan_next [[$inst findITerm Y] getNet] [concat $cells [$inst getName]] [expr {!$inverted}]]
    } else {
      continue
    }
    if {$found ne ""} {
      return $found
    }
  }
  return {}
}

proc direct_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set flop_places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $flop_masters [[$inst getMaster] getName]] >= 0} {
    lappend flop_places [list [$inst getName] {*}[$inst getLocation]]
  }
}

set spliced 0
foreach name $read_flops {
  set flop [$block findInst $name]
  set scan_in [$flop findITerm SCD]
  set found [scan_next [[$flop findITerm Q] getNet]]
  if {$found eq "" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  lassign $found kind target cells inverted
  if {$kind ne "pin" || $inverted} {
    continue
  }

  # Find the nearest flop whose output feeds a scan input directly
  lassign [$flop getLocation] x y
  set best ""
  foreach place $flop_places {
    lassign $place other other_x other_y
    if {$other eq $name} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= [lindex $best 1]} {
      continue
    }
    set output [[[$block findInst $other] findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set next [direct_scan_load $output]
    if {$next eq "" || [$next getInst] eq $flop || $next eq $target} {
      continue
    }
    set best [list $other $distance $output $next]
  }
  if {$best eq ""} {
    continue
  }
  lassign $best other distance output next

  # Close the gap that the flop leaves, then take it in after its neighbour
  set source [$scan_in getNet]
  $target disconnect
  $target connect $source
  foreach cell_name [lreverse $cells] {
    set cell [$block findInst $cell_name]
    set cell_output [[$cell findITerm [expr {[$cell findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
    if {[llength [$cell_output getITerms]] > 1 || [llength [$cell_output getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_output
  }
  $scan_in disconnect
  $scan_in connect $output
  $next disconnect
  $next connect [[$flop findITerm Q] getNet]
  incr spliced
}
puts "scan chains: $spliced read flops moved next to a neighbour"
detailed_placement

# Walk each chain from its input port
proc check_scan_chains {block} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    while {$length < 10000} {
      set found [scan_next $net]
      if {$found eq ""} {
        error "chain $chain breaks after $length flops"
      }
      lassign $found kind target cells inverted
      if {$inverted} {
        error "chain $chain inverts after $length flops"
      }
      if {$kind eq "port"} {
        break
      }
      incr length
      set net [[[$target getInst] findITerm Q] getNet]
    }
    if {[$target getName] ne "scan_out\[$chain\]"} {
      error "chain $chain ends at [$target getName]"
    }
    puts "scan chain $chain: $length flops"
  }
}
check_scan_chains $block

# Build the tree
# Leaves drive at most 8 sinks, the kit's fanout limit. The skew bound stops
# the tree builder from spending skew on data paths, which would spread the
# registers that the pin budgets count from. The tree builder chains buffers
# at the given distance, so a short one deepens the tree (28 levels and 3.8 ns
# at 160 um): 700 um keeps nine levels and splits the root's long wires.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 700 -max_skew 0.15
set ::clock_tree_built 1
report_cts -out_file $build_dir/cts_tree.rpt

# Lead each SRAM clock by the planned offset
# The SRAM read into the flops at its pins is the binding setup path, and the
# SRAM inputs need 0.85 ns of hold. The four clock pins of each SRAM move to a
# buffer beside them. Of the tree nets above them and the buffer sizes, the
# pair that brings their arrival nearest the registers' mean less the offset
# is kept.
set db [ord::get_db]
set sram_offset 0.5
set sram_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_reach 8.0
set sram_aim [expr {[mean_clock_arrival clk slow] - $sram_offset}]

proc net_fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Name the tree nets from a leaf net up to the root
proc tree_ancestors {net} {
  set ancestors {}
  while {1} {
    lappend ancestors [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $ancestors
}

# Remove tree buffers left without loads, working up from a net
proc remove_dangling_buffers {net} {
  while {[net_fanout $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    puts "removed unloaded clock buffer [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set sram_buffers {}
foreach sram $srams {
  set inst [$block findInst $sram]
  set clock_pins {}
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  set ancestors [tree_ancestors [[lindex $clock_pins 0] getNet]]

  # Place the buffer just outside the SRAM edge that holds the clock pins
  lassign [[lindex $clock_pins 0] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {round($sram_reach * $dbu)}]
  set buffer_y [expr {$pin_y < $middle_y ? $pin_y - $reach : $pin_y + $reach}]

  set name "sram_clock_[llength $sram_buffers]"
  lappend sram_buffers ${name}_buffer
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_buffer_sizes 0]] ${name}_buffer]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set old_nets {}
  foreach iterm $clock_pins {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  foreach old [lsort -unique $old_nets] {
    set old [$block findNet $old]
    if {$old ne "NULL"} {
      remove_dangling_buffers $old
    }
  }

  # Try each tree net with room for one more load, with each buffer size
  set sink [lindex [get_pins -of_objects [get_nets $name] -filter "direction == input"] 0]
  set best ""
  foreach feed $ancestors {
    set feed [$block findNet $feed]
    if {$feed eq "NULL" || [net_fanout $feed] >= 8} {
      continue
    }
    [$buffer findITerm A] connect $feed
    foreach size $sram_buffer_sizes {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set arrival [clock_arrival $sink slow]
      set error [expr {abs($arrival - $sram_aim)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $feed $error $arrival $size]
      }
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "no tree net with room feeds $sram"
  }
  lassign $best feed error arrival size
  [$buffer findITerm A] connect $feed
  $buffer swapMaster [$db findMaster $size]
  puts [format "SRAM clock %s: %s (%s) fed from %s, %.3f ns against an aim of %.3f ns" \
    $sram $name $size [$feed getName] $arrival $sram_aim]
}
detailed_placement
global_connect
set_dont_touch $sram_buffers

set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_pins {*}[get_pins -of_objects $cell -filter "name =~ *_CLK"]
}

# Budget the pins from the built tree
read_constraints
estimate_parasitics -placement
report_clock_tree cts_tree $sram_pins
puts [format "before repair: worst setup slack %.3f ns (slow), worst hold slack %.3f ns (fast)" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# Repair slew and load, then setup and hold at both corners
# The hold margin covers the SRAM inputs, whose hold the routed wires and the
# extraction move most. The setup margin covers global routing, which read
# up to 0.6 ns worse than the tree's estimate on the clock-gated netlist,
# most on paths that run round the SRAM stack.
repair_design
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.1

# Repair hold on the shift paths
# The functional constraints hold scan_enable low, so no shift path is timed
# there. The shift constraints time them at 50 ns, where only hold can fail.
read_sdc [string map {.functional. .scan_shift.} $::env(FLOW_SDC)]
repair_timing -hold -hold_margin 0.05
puts [format "shift mode: worst hold slack %.3f ns (fast)" [sta::worst_slack -min -scene fast]]
read_constraints

buffer_far_sram_inputs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_scan_chains $block

estimate_parasitics -placement
report_clock_tree cts $sram_pins
report_corner_timing cts
report_design_area
write_stage cts

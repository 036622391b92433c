# Top-level routing

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
set started [clock seconds]

read_corner_stage cts
read_tree_constraints
set_dont_use $dont_use_cells
set_level_routing_layers

set block [ord::get_db_block]
set partitions [instances_of $partition_master]

# Pins that stand half outside the die are moved inside its edge, since no
# pin may reach past it
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
      set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
      if {$dx != 0 || $dy != 0} {
        set layer [$box getTechLayer]
        set x1 [expr {[$box xMin] + $dx}]
        set y1 [expr {[$box yMin] + $dy}]
        set x2 [expr {[$box xMax] + $dx}]
        set y2 [expr {[$box yMax] + $dy}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        incr moved
      }
    }
  }
}
puts "route: $moved pins moved inside the die"

# Rows run up to the SRAMs' sides, so rails and cells there touch the SRAMs'
# Metal1 obstruction: the rails are cut back by one site, and a blockage one
# site wide keeps cells off that site
set trimmed 0
set site [um_dbu $site_width]
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $site}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]
  foreach net_name {VDD_AON VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] != "Metal1"} {
          continue
        }
        if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        if {$x2 == [$box xMin]} {
          set x2 [expr {$x2 - $site}]
        } elseif {$x1 == [$box xMax]} {
          set x1 [expr {$x1 + $site}]
        } else {
          continue
        }
        odb::dbSBox_create $wire [$shape getTechLayer] $x1 [$shape yMin] $x2 [$shape yMax] [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        incr trimmed
      }
    }
  }
}
puts "route: $trimmed rails cut back from the SRAM sides"

# Antenna diodes at the partition boundary. The partition's abstract carries
# no antenna areas, so a diode goes beside each partition input and beside
# each top gate that a partition output drives. Each is dropped at its pin
# and legalized with the rest. The database refuses a new pin on a held
# net, such as one from a partition pin to its clamp, so the hold is lifted
# while the diode is joined.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode partition_diode_$diodes]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach partition $partitions {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      # just outside the partition edge that holds the pin
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + [um_dbu $row_height]}]
      } else {
        set y [expr {[$box yMin] - 2 * [um_dbu $row_height]}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getInst] getMaster] != [$partition getMaster]} {
          set location [[$sink getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "route: $diodes antenna diodes at the partition pins"
global_connect
detailed_placement
check_placement -verbose

# Global route. The reserves follow the first congestion map
# (runs/top_route.rst). Metal3 and Metal5 carry the horizontal load under the
# readout SRAMs and keep little in reserve, and Metal2 keeps less than on a
# flat block, since the top's cells are spread thin.
set global_route_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.1 Metal5 0.05 TopMetal1 0.05}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Time on the global routes, with the port budgets read again on them
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_corner_timing route_global

# Repair slew and load in both modes, then setup where the tree's margin was
# spent, and hold. Setup keeps 0.1 ns in hand, since sign-off read the long
# port wires that much worse than the flow's own extraction. Setup repair
# changes the cells of failing paths alone, and hold repair pads only the
# ends under its margin: padding ends that met it took 2,268 buffers after
# the first detailed route of release 2.0.
set setup_margin 0.1
set hold_margin 0.1
global_route -start_incremental
set max_wire_length 600
set slew_margin 80
read_tree_constraints $::env(FLOW_SHIFT_SDC)
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
read_tree_constraints
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
if {[sta::worst_slack -max] < $setup_margin} {
  puts "route: [delay_register_clocks $setup_margin -global_routing] clock buffers added for useful skew"
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$::repair_failing_paths
}
repair_timing -hold -hold_margin $hold_margin {*}$::hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

# Antennas of the top's own nets
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build_dir/route_global_antennas.rpt

estimate_parasitics -global_routing
check_clamps grt
report_corner_timing grt
write_stage grt
puts "route: global route [expr {[clock seconds] - $started}] s"

# Start the detailed router only on a global route that nearly meets setup,
# with at most 10 endpoints missing by at most 0.4 ns. A few port paths
# across the die miss by that much whatever the layout (runs/top_route.rst).
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0]]
set worst [sta::worst_slack -corner slow -max]
if {$worst < -0.4 || $failing > 10} {
  error [format "route: %d endpoints miss setup at global route, worst %.3f ns; the detailed router is not started" \
    $failing $worst]
}

# Detailed route, which cures antenna faults at its end
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 -verbose 1
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "route: [count_violations $build_dir/route_drc.rpt] router violations, $antennas antenna violations"
puts "route: detailed route done at [expr {[clock seconds] - $started}] s"

# Save before extraction, which drops the router's patches
write_stage route
extract_corners
report_corner_timing route_first

# Repair what the extracted wires still miss, and route the changes
if {[sta::worst_slack -corner slow -max] < $setup_margin || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$::repair_failing_paths
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 -verbose 1
  set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
  puts "route: after the repair of the routed design,\
    [count_violations $build_dir/route_drc.rpt] router violations, $antennas antenna violations"
  write_stage route
  extract_corners
}
check_clamps route
report_corner_timing route
puts "route: [expr {[clock seconds] - $started}] s"

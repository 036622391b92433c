# Partition routing

set level l0tp_partition
source flow/common.tcl
source flow/partition/procedures.tcl

read_corner_stage cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Put a diode beside each input pin
# The top reads the partition through an abstract without antenna values, so
# its check cannot see the gates behind these pins. A diode inside guards them
# against the top's long wires.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set y [expr {max([$core yMin], min($y, [$core yMax] - round($row_height * $dbu)))}]
  set inst [odb::dbInst_create $block $diode "input_diode_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
buffer_far_sram_inputs
detailed_placement
global_connect
puts "input pins: $diodes diodes"

# Routing layers
# Signals route on Metal1 to Metal5 with no capacity held back. A route on
# Metal2 to Metal5 overflowed only in the channels between facing SRAMs and in
# the band above the stack, which carries the north pins, while every layer
# was used by 17 to 32% over the block. Metal1 is opened there and nowhere
# else, because its resistance costs timing on longer wires.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.0

set stack {}
set stack_east 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend stack [list [$box yMin] [$box yMax]]
    set stack_east [expr {max($stack_east, [$box xMax])}]
  }
}
set stack [lsort -integer -index 0 $stack]

# Open bands reach 6 um into the SRAMs for the wires to their pin edges.
# They open the logic channels only, not the 2 um gaps between the SRAMs'
# north edges, which hold no pins.
set reach [expr {round(6.0 * $dbu)}]
set mouth [expr {$stack_east + round(50.0 * $dbu)}]
set open_bands {}
for {set index 0} {$index < [llength $stack] - 1} {incr index} {
  set low [lindex $stack $index 1]
  set high [lindex $stack [expr {$index + 1}] 0]
  if {$high - $low > 10 * $dbu} {
    lappend open_bands [list [expr {$low - $reach}] [expr {$high + $reach}] $mouth]
  }
}
lappend open_bands [list [expr {[lindex $stack end 1] + round(2.0 * $dbu)}] [$die yMax] [$die xMax]]

set closed_from [$die yMin]
foreach band $open_bands {
  lassign $band low high east
  set_global_routing_region_adjustment [list 0 [expr {double($closed_from) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double($low) / $dbu}]] -layer Metal1 -adjustment 1.0
  if {$east < [$die xMax]} {
    set_global_routing_region_adjustment [list [expr {double($east) / $dbu}] [expr {double($low) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double($high) / $dbu}]] -layer Metal1 -adjustment 1.0
  }
  set closed_from $high
}

# Global route
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global_route

# Repair what the routes cost
# Slew and load first, since a gate whose routed net runs round the SRAM
# stack can read 2 ns slower than its estimate after the tree.
# Only the cells of failing paths change. Sized together, the repair also
# shrank cells on paths that met (779 of 1,712 resized down on the clock-gated
# netlist), and once their nets were routed again they missed by up to 0.9 ns.
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.03 -hold_margin 0.1 {*}$::repair_failing_paths
buffer_far_sram_inputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing global_route_repaired

# Count the gcell edges left over capacity
set congestion [open $build_dir/congestion.rpt]
set overflow [regexp -all {violation type} [read $congestion]]
close $congestion
puts "global route: $overflow gcell edges over capacity"

# Stop before detailed routing where the global routes cannot close
# About 70 edges stay over capacity where the global router gives the SRAM
# edges no upright room and at the mouths of the SRAM channels. The detailed
# router clears them in its first passes, so only more than 150 edges, or a
# setup miss at the slow corner beyond 0.35 ns, stops the run. Such misses
# close in the routed repair rounds and the ECO stage: the reset tree's
# recovery paths (run 45, -0.155 ns here, +0.048 ns at the end), and a
# configuration input whose wire runs round the SRAM stack (run 49, -0.297 ns
# here, +0.044 ns after the first routed repair).
if {$overflow > 150 || [sta::worst_slack -max -scene slow] < -0.35} {
  error "global route not ready for detailed routing: $overflow gcell edges over capacity"
}

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $build_dir/global_route_antenna.rpt

# Detailed route
# Each database is written before extraction, which drops the router's patches.
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit 2400
puts "detailed route: [detailed_route_num_drvs] violations"
write_stage route
read_signoff_parasitics route
report_corner_timing detailed_route

# Repair on the extracted routes
# Each round repairs on sign-off's parasitics, routes the changed nets again
# and extracts anew.
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack -max -scene slow] >= 0.03 && [sta::worst_slack -min -scene fast] >= 0.03
      && [limit_violations] == 0} {
    break
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05
  buffer_far_sram_inputs
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit 1200
  puts "round $round: [detailed_route_num_drvs] violations"
  write_stage route
  read_signoff_parasitics route
  report_corner_timing route_round_$round
}

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "routed: $violations violations, $antennas antenna violations"
report_corner_timing route
report_design_area

# Top-level placement

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/scan.tcl
source flow/top/pins.tcl

read_stage floorplan
read_constraints
set_dont_use $dont_use_cells
set_level_routing_layers

set block [ord::get_db_block]
set partitions [instances_of $partition_master]
set srams [instances_of $sram_master]
set partition_height [dbu_um [[[lindex $partitions 0] getBBox] dy]]
set sram_width [dbu_um [[[lindex $srams 0] getBBox] dx]]
set sram_height [dbu_um [[[lindex $srams 0] getBBox] dy]]
set row_top [expr {$south_strip + $partition_height}]

# Hold the isolation clamps and the scan gates as they are. Timing repair
# may otherwise rebuild a clamp into the logic behind it, and the clamp must
# stay one always-on cell at each partition output. The buffers that drive
# the clamp enables are held too, since repair would remove them and with
# them the nets clamp_enable[p] that the power intent names.
set held_cells [get_cells {g_clamp* u_scan_in_gate* u_scan_out_gate* u_clamp_enable_buffer*}]
puts "place: [llength $held_cells] clamp, clamp enable and scan gate cells held"
set_dont_touch $held_cells

# Spare cells first, at fixed places that the placer keeps free
source flow/spares.tcl

# Clamps at the partition pins. Each partition output drives one clamp,
# which goes to the free sites nearest its pin in the rows above the
# partitions and stays there. The net from the pin is held as well: left
# to the placer, clamps went beside their loads, and repair then buffered
# the long wire in front of them, an always-on cell ahead of the clamp.
# Two free sites follow each clamp, which leaves room at the pins for the
# wires of the partition inputs and for the diodes that routing adds.
# Packed without gaps, the clamps left twice the gcell overflow at global
# route that they left where the placer chose their places.
set clamp_rows 3
set clamp_gap 2
set partition_top [um_dbu $row_top]
set row_pitch [um_dbu $row_height]
set first_row {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $partition_top && ($first_row eq {} || $y < $first_row)} {
    set first_row $y
  }
}
set last_row [expr {$first_row + $clamp_rows * $row_pitch}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $first_row && [$box yMin] < $last_row} {
    lappend rows [list $row [$box xMin]]
  }
}

# Sites already taken in those rows, by the spare cells
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $last_row && [$box yMax] > $first_row} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Take the pins from west to east. A clamp goes into the row where it
# lands nearest its pin, counting the rise to that row, and each row fills
# from the west, so that no clamp lands on another.
set pins {}
foreach iterm [partition_outputs] {
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getBBox] yMax] - $y > [um_dbu 2.0]} {
    error "place: [pin_label $iterm] is not on the north edge of its partition, where the clamp rows lie"
  }
  lappend pins [list $x $iterm]
}
set clamped 0
set clamps_in_row [dict create]
set worst_offset 0
foreach entry [lsort -integer -index 0 $pins] {
  lassign $entry pin_x iterm
  set loads [output_loads $iterm]
  if {[llength $loads] != 1} {
    error "place: [pin_label $iterm] drives [llength $loads] cells, not a clamp alone"
  }
  set clamp [[lindex $loads 0] getInst]
  if {[regexp {^sg13g2_(buf|inv|dly)} [[$clamp getMaster] getName]]} {
    error "place: [pin_label $iterm] drives [$clamp getName], a buffer, where its clamp should be"
  }
  set width [[$clamp getMaster] getWidth]
  set wanted [expr {$pin_x - $width / 2}]
  set best {}
  set index 0
  foreach slot $rows {
    lassign $slot row next
    set box [$row getBBox]
    set step [$row getSpacing]
    set x [expr {[$box xMin] + round(double($wanted - [$box xMin]) / $step) * $step}]
    set x [expr {max($x, $next)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach cell $taken {
        lassign $cell cell_left cell_bottom cell_right cell_top
        if {$cell_bottom < [$box yMax] && $cell_top > [$box yMin] && $x < $cell_right && $x + $width > $cell_left} {
          set x [expr {[$box xMin] + (($cell_right - [$box xMin] + $step - 1) / $step) * $step}]
          set moved 1
        }
      }
    }
    if {$x + $width <= [$box xMax]} {
      set cost [expr {abs($x - $wanted) + [$box yMin] - $first_row}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "place: no room for the clamp of [pin_label $iterm] in the $clamp_rows rows above the partitions"
  }
  lassign $best cost index x
  set row [lindex $rows $index 0]
  lset rows $index 1 [expr {$x + $width + $clamp_gap * [$row getSpacing]}]
  $clamp setOrient [$row getOrient]
  $clamp setLocation $x [[$row getBBox] yMin]
  $clamp setPlacementStatus FIRM
  [$iterm getNet] setDoNotTouch 1
  set worst_offset [expr {max($worst_offset, abs($x - $wanted))}]
  dict incr clamps_in_row [[$row getBBox] yMin]
  incr clamped
}
puts [format "place: %d clamps at their partition pins, %s in the rows from the partitions up, at most %.2f um to the side of the pin" \
  $clamped [join [lmap y [lsort -integer [dict keys $clamps_in_row]] {dict get $clamps_in_row $y}] /] [dbu_um $worst_offset]]

# Place once with free pins, then put the pins beside their cells
global_placement -skip_io -density $place_density
place_top_pins

# Place against the pins, then stitch the chains by location
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_first_port $scan_out_gate

# Settle the scan wiring, then buffer the scan enable and other wide nets
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design

# Legalize, then repair setup on the legal placement with ideal clocks
detailed_placement
estimate_parasitics -placement
puts [format "before setup repair: worst setup slack %.3f ns, total negative slack %.2f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_clamps place
report_stage_timing place
report_design_area
write_stage place

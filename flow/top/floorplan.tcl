# Top-level floorplan

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/scan.tcl
source flow/top/supply.tcl
source flow/top/pins.tcl

read_libraries slow
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set partitions [instances_of $partition_master]
set srams [instances_of $sram_master]
if {[llength $partitions] == 0} {
  error "no instance of $partition_master in $build_dir/synth.v"
}

# Outline from the partition row and the top's own cell area
set partition_cell [[ord::get_db] findMaster $partition_master]
set partition_width [dbu_um [$partition_cell getWidth]]
set partition_height [dbu_um [$partition_cell getHeight]]
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [dbu_um [$sram_cell getWidth]]
set sram_height [dbu_um [$sram_cell getHeight]]

set partition_count [llength $partitions]
set die_width [snap [expr {2 * $edge_margin + $partition_count * $partition_width \
  + ($partition_count - 1) * $partition_channel}] $site_width]

set cell_area [standard_cell_area]
set scan_area [scan_swap_growth $scan_masters]
set projected_area [expr {($cell_area + $scan_area) * $repair_growth}]

# North strip, first bound: rows for the projected cells at the target. The
# south strip's rows count, and the strip loses the row on the partitions and
# the rows cut for the keep-out and the SRAMs with their halos.
set row_area [expr {$die_width * $row_height}]
set rows_needed [expr {$projected_area / $north_utilization - $south_rows * $row_area}]
set keepout_cut [expr {ceil($keepout_size / $row_height) * $row_height * [snap_up $keepout_size $site_width]}]
set sram_cut [expr {[llength $srams] * ceil(($sram_height + $sram_bottom_halo) / $row_height) * $row_height \
  * ($sram_width + 2 * $sram_side_halo)}]
set cell_rows [expr {int(round(($rows_needed + $keepout_cut + $sram_cut) / $row_area)) + 1}]

# Second bound: the keep-out and a band for the west pins, two tracks apart
# on each horizontal edge layer
set west_count [llength [ports_matching $west_pins]]
set pin_pitch [expr {2 * [dbu_um [[[ord::get_db_tech] findLayer [lindex $edge_layers_horizontal 0]] getPitch]]}]
set west_band [expr {ceil($west_count / double([llength $edge_layers_horizontal])) * $pin_pitch \
  + 2 * $west_pin_end}]
set pin_rows [expr {int(ceil(($keepout_size + $west_band) / $row_height - 1e-9))}]
puts [format "floorplan: north strip of %d rows for the cells at %.0f%%, %d rows for the keep-out and %d west pins (band %.2f um)" \
  $cell_rows [expr {100 * $north_utilization}] $pin_rows $west_count $west_band]
set north_strip [expr {max($cell_rows, $pin_rows) * $row_height}]

set row_top [expr {$south_strip + $partition_height}]
set die_height [snap_up [expr {$row_top + $north_strip}] $row_height]
set north_strip [expr {$die_height - $row_top}]
set die_area_mm2 [expr {$die_width * $die_height * 1e-6}]

puts [format "floorplan: cells %.0f um2, scan swap +%.0f um2, with tree and repair %.0f um2" \
  $cell_area $scan_area $projected_area]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, %.2f:1, north strip %.2f um" \
  $die_width $die_height $die_area_mm2 [expr {$die_width / $die_height}] $north_strip]
# The outline is checked against its limit after placement, so that an
# oversized partition still gets a floorplan to judge.
if {$die_area_mm2 > $die_limit_mm2} {
  puts "floorplan: WARNING die of $die_area_mm2 mm2 is over $die_limit_mm2 mm2"
}

# Die and core; the core is the die, so the strips keep their full height
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_kit_tracks

# Partitions in a row along the south, west to east by instance name
set x $edge_margin
foreach partition $partitions {
  place_fixed $partition $x $south_strip R0
  set x [expr {$x + $partition_width + $partition_channel}]
}

# Readout SRAMs flush with the north edge, pins facing south, from the east edge westwards
set x [expr {$die_width + $readout_pin_gap}]
foreach sram [lreverse $srams] {
  set x [snap_down [expr {$x - $readout_pin_gap - $sram_width}] $site_width]
  place_fixed $sram $x [expr {$die_height - $sram_height}] R0
}

# Leave the row beside each macro empty: a partition's obstruction takes the
# rail on its edge, so cells in a touching row would lose a supply. Cells
# also keep 5 um from the SRAMs' sides, since their wells closer than that
# to the SRAMs' buried n-layer broke NBL.c, NBL.d and NW.b1 at sign-off.
cut_rows -halo_width_x $sram_side_halo -halo_width_y $macro_row_halo

# Keep the row under each readout SRAM empty as well, since a cell's well
# 1 um below the SRAM broke NW.b1 at sign-off
foreach sram $srams {
  set box [$sram getBBox]
  cut_rows_in [expr {[dbu_um [$box xMin]] - $sram_side_halo}] [expr {[dbu_um [$box yMin]] - $sram_bottom_halo}] \
    [expr {[dbu_um [$box xMax]] + $sram_side_halo}] [dbu_um [$box yMin]]
}

# Keep-out at the northwest corner: no cells, and no metal below TopMetal2
set keepout [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]
create_blockage -region $keepout
cut_rows_in {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  routing_obstruction $layer {*}$keepout
}

# No cells in the margins and channels beside the partitions, nor in the rows that touch their ends
set row_low [expr {$south_strip - $macro_row_halo}]
set row_high [expr {$row_top + $macro_row_halo}]
set x 0
foreach partition $partitions {
  set left [dbu_um [[$partition getBBox] xMin]]
  create_blockage -region [list $x $south_strip $left $row_top]
  cut_rows_in $x $row_low $left $row_high
  set x [dbu_um [[$partition getBBox] xMax]]
}
create_blockage -region [list $x $south_strip $die_width $row_top]
cut_rows_in $x $row_low $die_width $row_high

# The south strip keeps two rows below the empty row on the partitions, for
# the sample port buffers, their repair and four spare clusters, which keep
# 5 um from the partitions. Rows further south would stay empty and only
# lower the level's utilization, which the north strip would then make up.
set south_low [expr {$south_strip - ($south_rows + 1) * $row_height}]
cut_rows_in 0 0 $die_width $south_low

place_top_pins

# Scan flops go in before the grid, because the swap fails once the grid is built
swap_scan_flops $scan_masters

source flow/top/grid.tcl

write_stage floorplan

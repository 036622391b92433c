# Partition floorplan

set level l0tp_partition
source flow/common.tcl

read_libraries slow
read_verilog $build_dir/synth.v
link_design $level
read_constraints

# Outline, derived in the synthesis record: 396 rows hold the cells at 62%
# with 15% for the clock tree and repair, beside the SRAM stack
set die_width 910.08
set die_height 1504.44
set core_margin_x 4.80
set core_margin_y 3.78
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks

# SRAM stack
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set history {}
set derandomizer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {[string match *history* [$inst getName]]} {
    lappend history [$inst getName]
  } else {
    lappend derandomizer [$inst getName]
  }
}
set history [lsort -dictionary $history]
set derandomizer [lsort -dictionary $derandomizer]
if {[llength $history] != 3 || [llength $derandomizer] != 2} {
  error "expected three history and two derandomizer SRAMs, found $history and $derandomizer"
}

# Stack from the south: pins face the channel band and the two logic channels.
# The band above the stack carries the north pins down to the logic east of
# it; at 40 um its vertical tracks ran out (up to 42 gcell edges over
# capacity in one 100 um square), at 60 um they did not.
set north_band 60.0
set logic_channel 50.0
# Each pair of SRAMs faces north edge to north edge. Their wells and Metal2
# come within 0.005 and 0.03 um of that edge, so abutted pairs break the
# kit's rules NW.b (0.62 um between wells of one net) and M2.b (0.21 um).
# The gap keeps the wells 1.8 um apart (NW.b1, wells of different nets) and
# is a whole number of manufacturing-grid steps.
set sram_pair_gap 2.0
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set stack_height [expr {5 * $sram_height + 2 * $logic_channel + 2 * $sram_pair_gap}]
set stack_x $core_margin_x
set stack_room [expr {$die_height - 2 * $core_margin_y - $north_band - $stack_height}]
set stack_y [expr {$core_margin_y + floor($stack_room / $row_height) * $row_height}]

lassign $history h0 h1 h2
lassign $derandomizer d0 d1
set y $stack_y
foreach {name orient gap} [list \
    $h0 R0 $sram_pair_gap $h1 MX $logic_channel \
    $h2 R0 $sram_pair_gap $d0 MX $logic_channel \
    $d1 R0 0] {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($stack_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %s %s at (%.2f, %.2f)" $name $orient $stack_x $y]
  set y [expr {$y + $sram_height + $gap}]
}

# Keep rows clear of the SRAM edges
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

source flow/partition/pins.tcl
source flow/partition/scan_swap.tcl
source flow/partition/grid.tcl

write_stage floorplan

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
report_stage_timing place
report_design_area
write_stage place

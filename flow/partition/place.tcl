# Partition placement

set level l0tp_partition
source flow/common.tcl

read_stage floorplan

# Spread the cells a little more than the flow's density, since the global
# routes of the channel between the second and third history SRAMs ran 228
# edges over capacity at 0.70 and 45 at 0.67 (runs/mends23.rst)
set place_density 0.67
read_constraints
set_dont_use $dont_use_cells
set_level_routing_layers

# Spare cells first, at fixed places that the placer keeps free
source flow/spares.tcl

# Place once to learn where the flops sit
global_placement -timing_driven -density $place_density

source flow/partition/scan_stitch.tcl

# Settle the new scan wiring, then buffer the enable and long nets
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

trace_scan_chains $block $chains
global_connect

estimate_parasitics -placement
report_stage_timing place
report_design_area
write_stage place

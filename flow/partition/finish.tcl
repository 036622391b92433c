# Partition fill and final database

set level l0tp_partition
source flow/common.tcl
source flow/partition/procedures.tcl

read_corner_stage eco
set ::clock_tree_built 1
read_constraints

# Fill the rows
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/final.v
puts "netlist: $build_dir/final.v"

# Time the extracted layout at both corners
read_signoff_parasitics final
report_clock_tree final [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
report_corner_timing final
report_design_area

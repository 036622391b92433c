# Top-level fill and final views

set level l0tp
source flow/common.tcl
source flow/top/settings.tcl
source flow/top/procedures.tcl
source flow/top/corners.tcl
set started [clock seconds]

read_corner_stage eco
read_tree_constraints

# Fill the rows with plain fill cells, since the kit's decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_clamps final

write_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v

extract_corners
report_corner_timing final
report_design_area
puts "finish: [expr {[clock seconds] - $started}] s"

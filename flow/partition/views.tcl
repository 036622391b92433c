# Partition timing view for one corner

set level l0tp_partition
source flow/common.tcl
set corner $::env(FLOW_CORNER)

read_stage final $corner

# Read the constraints in their view form, without the port driving cells,
# which the view writer would add to every arc, and the parasitics that the
# final stage extracted for this corner. The budgets follow the built tree.
set ::clock_tree_built 1
set ::env(TIMING_VIEWS) 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/final_$corner.spef

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "view: $build_dir/${level}_$corner.lib"

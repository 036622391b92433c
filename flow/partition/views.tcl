# Partition timing view for one corner

set level l0tp_partition
source flow/common.tcl
set corner $::env(FLOW_CORNER)

read_stage place $corner

# Read the constraints in their view form: no port driving cells, which the
# view writer would add to every arc, and the test inputs left free
set ::env(TIMING_VIEWS) 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "view: $build_dir/${level}_$corner.lib"

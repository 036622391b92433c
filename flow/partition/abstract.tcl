# Partition abstract

set level l0tp_partition
source flow/common.tcl

read_stage final
write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
puts "abstract: $build_dir/abstract.lef"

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

# Mean clock latency of the registers, which the top's tree aims at, with
# the clock port driven as the partition's own constraints drive it. The
# view gives only the latest sink's, and for an ideal edge.
set ::env(TIMING_VIEWS) 0
read_sdc $::env(FLOW_SDC)
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match sg13g2_* $cell] || [string match *lgcp* $cell]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late]} {
    lappend arrivals [expr {($early + $late) / 2}]
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock arrivals in the $corner view"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $build_dir/${level}_$corner.latency w]
puts $file [format "mean_register_latency %.4f registers %d" $mean [llength $arrivals]]
close $file
puts [format "view: mean register latency %.3f ns over %d registers at the %s corner" $mean [llength $arrivals] $corner]

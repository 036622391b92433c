# Mode constraints written out for the hand-off

set level $::env(HANDOFF_LEVEL)
set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Resolve the port budgets against the built clock tree at every corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
puts "handoff sdc: $::env(HANDOFF_OUT) from $::env(HANDOFF_SDC), clocks [lmap clock [all_clocks] { get_name $clock }]"

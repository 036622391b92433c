# Verilog netlist of a placed or routed level

set level $::env(NETSIM_LEVEL)
source flow/common.tcl

foreach lef [design_lefs] {
  read_lef $lef
}
read_def $::env(NETSIM_DEF)

# Leave out the fill and decap cells, which have no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETSIM_NETLIST)
puts "netlist: $::env(NETSIM_NETLIST) from $::env(NETSIM_DEF)"

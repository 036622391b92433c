# Synthesis with gatesyn

set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner first, since the first library sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar cells that layout adds or swaps in, and those without logic
set_dont_use {
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
  sg13g2_sdf* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the source by name and polarity, so that the
# register-level checks pair the netlist with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leave hardened blocks as instances
set rtl_options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_RTL)
if {$env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $env(SYNTH_RESETS)
}

read_sdc -read_dir [file dirname $env(SYNTH_SDC)] -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/synth_timing.rpt
write_netlist $netlist

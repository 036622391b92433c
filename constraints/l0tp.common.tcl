# Top level, constraints of every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Budget references
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]
set core_period [get_property [get_clocks clk] period]
set register_period [get_property [get_clocks axil_clk] period]

proc constrain_inputs {clock budget ports} {
    set_input_delay {*}$clock -max $budget $ports
    set_input_delay {*}$clock -min 0.0 $ports
}

proc constrain_outputs {clock budget ports} {
    set_output_delay {*}$clock -max $budget $ports
    set_output_delay {*}$clock -min 0.0 $ports
}

# Samples
constrain_inputs $core_clock $port_budget(samples) [get_ports adc_sample*]

# Primitives
constrain_outputs $core_clock $port_budget(primitives) [get_ports primitive_*]

# Level-0 accepts
constrain_inputs $core_clock $port_budget(accepts) [get_ports {accept_valid accept_timestamp*}]
constrain_outputs $core_clock $port_budget(accepts) [get_ports accept_ready]

# Readout stream
constrain_inputs $core_clock $port_budget(readout) [get_ports readout_tready]
constrain_outputs $core_clock $port_budget(readout) [get_ports {readout_tdata* readout_tvalid readout_tlast}]

# Power handshake acknowledge
constrain_outputs $core_clock $port_budget(handshake) [get_ports power_off_ack]

# AXI4-Lite
set register_inputs [get_ports {
    axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
    axil_arvalid axil_araddr* axil_rready
}]
set register_outputs [get_ports {
    axil_awready axil_wready axil_bvalid axil_bresp*
    axil_arready axil_rvalid axil_rdata* axil_rresp*
}]
constrain_inputs $register_clock $port_budget(registers) $register_inputs
constrain_outputs $register_clock $port_budget(registers) $register_outputs

# Scan on clk: partition chains 0 to 15, top chains 16 to 18
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * $core_period}]
constrain_inputs $core_clock $core_scan_budget [get_ports [concat scan_enable scan_mode $core_scan_in]]
constrain_outputs $core_clock $core_scan_budget [get_ports $core_scan_out]

# Scan on axil_clk: chain 19
set register_scan_budget [expr {0.4 * $register_period}]
constrain_inputs $register_clock $register_scan_budget [get_ports {scan_in[19]}]
constrain_outputs $register_clock $register_scan_budget [get_ports {scan_out[19]}]

# Core reset
# Bound rst_n to its reset synchronizer within one clk period, because it is asserted asynchronously.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Leave rst_n without a hold check, since its release passes the two-flop synchronizer.
set_false_path -hold -from [get_ports rst_n]

# Register interface reset
# Bound axil_rst_n to its reset synchronizer within one axil_clk period, because it is asserted asynchronously.
set_max_delay -ignore_clock_latency $register_period -from [get_ports axil_rst_n]
# Leave axil_rst_n without a hold check, since its release passes the two-flop synchronizer.
set_false_path -hold -from [get_ports axil_rst_n]

# Power-off request
# Bound power_off_request to the sequencer's synchronizer within one clk period, because it changes at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports power_off_request]
# Leave power_off_request without a hold check, since it passes the two-flop synchronizer.
set_false_path -hold -from [get_ports power_off_request]

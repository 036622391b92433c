# Channel partition, constraints of every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Leave the drivers out while the timing views are written (TIMING_VIEWS=1), because the view writer
# adds the clock pin's driving cell to every arc of the view.
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.030 [all_outputs]

# Budget reference
# Pin delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

proc constrain_inputs {clock budget ports} {
    set_input_delay {*}$clock -max $budget $ports
    set_input_delay {*}$clock -min 0.0 $ports
}

proc constrain_outputs {clock budget ports} {
    set_output_delay {*}$clock -max $budget $ports
    set_output_delay {*}$clock -min 0.0 $ports
}

# Samples
constrain_inputs $core_clock $pin_budget(samples) [get_ports adc_sample*]

# Reset, index and time
constrain_inputs $core_clock $pin_budget(from_top) [get_ports {rst_n partition_index* timestamp*}]

# Configuration and status
constrain_inputs $core_clock $pin_budget(from_top) [get_ports {config_valid config_address* config_data* status_address* hit_mask}]
constrain_outputs $core_clock $pin_budget(to_top) [get_ports status_data*]

# Energy bus
constrain_outputs $core_clock $pin_budget(energy) [get_ports energy_bus*]

# Window requests
constrain_inputs $core_clock $pin_budget(from_top) [get_ports {window_valid window_waiting window_timestamp* window_status*}]
constrain_outputs $core_clock $pin_budget(to_top) [get_ports window_ready]

# Readout stream
constrain_inputs $core_clock $pin_budget(from_top) [get_ports stream_ready]
constrain_outputs $core_clock $pin_budget(to_top) [get_ports {stream_data* stream_window stream_valid stream_empty}]

# Memory BIST
constrain_inputs $core_clock $pin_budget(from_top) [get_ports bist_start]
constrain_outputs $core_clock $pin_budget(to_top) [get_ports {bist_done bist_fail*}]

# Scan
constrain_inputs $core_clock $pin_budget(from_top) [get_ports {scan_enable scan_mode scan_in*}]
constrain_outputs $core_clock $pin_budget(to_top) [get_ports scan_out*]

# Channel partition, functional mode

# Core clock
create_clock -name clk -period 6.4516 -waveform {0 3.2258} [get_ports clk]
set_clock_uncertainty -setup 0.194 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test inputs
# Hold scan_enable low, because the chains only shift in scan_shift.
set_case_analysis 0 [get_ports scan_enable]
# Hold scan_mode low as the top does in its functional mode.
set_case_analysis 0 [get_ports scan_mode]

# Pin budgets in ns, shared with the top
array set pin_budget {
    samples  3.1
    from_top 3.2
    energy   2.5
    to_top   3.2
}

source [file join [file dirname [info script]] l0tp_partition.common.tcl]

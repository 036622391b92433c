# Channel partition, scan shift mode

# Shift clock
create_clock -name clk -period 50.0 -waveform {0 25.0} [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test inputs
# Hold scan_enable high, because every flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_enable]
# Hold scan_mode high as the top does while its chains shift.
set_case_analysis 1 [get_ports scan_mode]

# Pin budgets in ns: 40% of the shift period at the top's ports and 3 ns across the top
foreach group {samples from_top energy to_top} {
    set pin_budget($group) 23.0
}

source [file join [file dirname [info script]] l0tp_partition.common.tcl]

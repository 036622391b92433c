# Top level, scan shift mode

# Shift clocks
# The tester shifts both clocks at 20 MHz with aligned edges. No chain crosses between them.
create_clock -name clk -period 50.0 -waveform {0 25.0} [get_ports clk]
create_clock -name axil_clk -period 50.0 -waveform {0 25.0} [get_ports axil_clk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# Hold scan_enable high, because every flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_enable]
# Hold scan_mode high, which keeps the clamps open and the partition resets released while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets in ns, 40% of the shift period for the tester
foreach interface {samples primitives accepts readout handshake registers} {
    set port_budget($interface) 20.0
}

source [file join [file dirname [info script]] l0tp.common.tcl]

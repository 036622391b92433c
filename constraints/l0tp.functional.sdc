# Top level, functional mode

# Core clock
create_clock -name clk -period 6.4516 -waveform {0 3.2258} [get_ports clk]
set_clock_uncertainty -setup 0.194 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register clock
# axil_clk is clk divided by two outside the block, with its rising edges on those of clk.
# Paths between the two clocks are therefore timed as synchronous paths, and the clocks stay in one group.
create_clock -name axil_clk -period 12.9032 -waveform {0 6.4516} [get_ports axil_clk]
set_clock_uncertainty -setup 0.387 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Test inputs
# Hold scan_enable low, because the chains only shift in scan_shift.
set_case_analysis 0 [get_ports scan_enable]
# Hold scan_mode low, so the sequencer alone drives the clamps and the partition resets.
set_case_analysis 0 [get_ports scan_mode]

# Port budgets in ns
array set port_budget {
    samples    2.6
    primitives 2.9
    accepts    3.2
    readout    3.2
    handshake  3.2
    registers  7.1
}

source [file join [file dirname [info script]] l0tp.common.tcl]

# Top level, channel domain off

# Clamps closed
# Hold the power sequencer's clamp_open registers at 0, their value while VDD_CH is off. The always-on gate
# then closes every clamp, so no path leaves a partition and the top is timed against the clamped values.
set_case_analysis 0 [get_pins {u_sequencer.clamp_open*/Q}]

# Functional clocks, test inputs and port budgets
source [file join [file dirname [info script]] l0tp.functional.sdc]

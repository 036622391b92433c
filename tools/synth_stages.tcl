# Synthesis with the stages for eqcheck

# Run the flow's script as it stands, with -stages added to its synthesize.
# Editing synth.tcl would change the synthesis stamp and rerun every layout
# stage behind it, for a netlist that comes out the same byte for byte.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]

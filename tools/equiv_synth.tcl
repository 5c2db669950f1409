# Synthesis with stages for eqcheck

# Run the flow's script with its synthesize step writing the inner stages.
# The stages do not change the netlist, so the flow's own folder is left alone.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow -stages [file join [lindex $::argv 0] stages] {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

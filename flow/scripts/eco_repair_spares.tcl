# Release 2.2's ECO round: the macro clock leaves, then release 2.1's design
# repair

source [file join [file dirname [info script]] eco_macro_leaves.tcl]
source [file join [file dirname [info script]] eco_repair_lp.tcl]

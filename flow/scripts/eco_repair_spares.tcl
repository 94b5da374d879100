# Release 2.2's ECO round: the macro clock leaves, release 2.3's clock gates
# where GATE_DRIVE_CELL is set, then release 2.1's design repair

source [file join [file dirname [info script]] eco_macro_leaves.tcl]
if {[info exists ::env(GATE_DRIVE_CELL)]} {
  source [file join [file dirname [info script]] eco_gate_drive.tcl]
}
source [file join [file dirname [info script]] eco_repair_lp.tcl]

# Slew and capacitance on the routed layout's own extraction, scan trees included

source [file dirname [info script]]/held_ports_lp.tcl

with_held_ports_timed {
  repair_design_helper
}

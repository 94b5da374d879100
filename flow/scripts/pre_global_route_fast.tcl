# Global routing resources of the speed grade
# Release 1.0's reserves, but M4 to M7 keep 10% in place of 15%. The grade's
# global route left single-track overflow on horizontal edges of M2, M4 and
# M6 in the miss table's register block and beside a tag RAM's pin edge,
# while M4 to M7 were 21 to 43% used; the smaller reserve lets the router
# lift the odd wire off M2 and gives M4 and M6 the track they lacked.

source [file join [file dirname [info script]] pre_global_route.tcl]
set_global_routing_layer_adjustment M4-M7 0.10

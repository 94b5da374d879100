# Release 2.3's func-mode ECO round: hold buffers with hold slack to spare
# On the routed layout, before the round's repair. The giveback at global
# route keeps 25 ps on wire estimates, and the repairs after it (port
# buffers, slew, the macro leaves and clock gate drives) change the paths
# again: at the start of this round on r104's layout, 3,310 last hold
# buffers of their chains had more than 20 ps of hold slack at their loads.
# Here a hold buffer goes where its loads keep ECO_HOLD_BUFFER_KEEP ps of
# hold slack without it, by the rules of hold_buffers_spares.tcl, scan
# inputs included; the round's repair (hold margin 5 ps) and the round in
# shift mode after it mend what is short.

set ::env(HOLD_BUFFER_KEEP) $::env(ECO_HOLD_BUFFER_KEEP)
set ::env(HOLD_BUFFER_SCAN_INPUTS) 1
# Chains into macro pins, or from a port's net, stay: in r104's first ECO
# round without this rule, way 3's tag RAM address came out 8.6 ps short of
# hold at FF after the round's repair.
set ::env(HOLD_BUFFER_KEEP_EDGES) 1
set ::env(HOLD_BUFFER_BATCH_RESTORE) 1
# The round repairs setup after this, so a batch may take the worst setup
# slack down to ECO_HOLD_BUFFER_SETUP_FLOOR ps. Held to the worst slack
# before it, or to 10 ps, the batches kept failing that bound and were split
# for over 990 timing updates without ending the first pass.
set ::env(HOLD_BUFFER_SETUP_FLOOR) $::env(ECO_HOLD_BUFFER_SETUP_FLOOR)
source [file join [file dirname [info script]] hold_buffers_spares.tcl]

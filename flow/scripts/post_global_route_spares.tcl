# End of global route: SLVT and sizes given back where slack allows, then
# release 2.0's port buffers, slew repair and overflow guard, scan trees
# included

set script_dir [file dirname [info script]]
source $script_dir/slvt_by_slack_lp.tcl
source $script_dir/held_ports_lp.tcl

# Vt, then sizes
# The slack kept for a spare gate leaves less to give back, and the SLVT
# share binds before power does, so SLVT goes back first. Smaller cells
# change the footprint, so they are legalized and their nets routed again.
global_route -start_incremental
estimate_parasitics -global_routing
# An LVT cell is slower than its SLVT twin, so it can only add hold slack,
# and the Vt pass takes no hold bound.
swap_by_slack lvt $::env(SLACK_SWAP_MARGIN) $::env(SLACK_SWAP_KEEP) -1e6
swap_by_slack smaller $::env(SLACK_SWAP_MARGIN) $::env(SLACK_SWAP_KEEP) $::env(SLACK_SWAP_HOLD_KEEP)

# Registers that repair made stronger go back to drive 1 where their output
# keeps the same slack. The scan flops' clock pins load the tree alike at
# every drive (0.448 and 0.439 fF for SDFHx1 and SDFHx2 at SS), so the tree
# stays as built.
set block [ord::get_db_block]
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^SDFHx[2-9]_ASAP7_75t_(\w+)$} $name -> vt] || [$inst isDoNotTouch]} {
    continue
  }
  if {[output_slack $inst] > $::env(SLACK_SWAP_MARGIN) && [output_slack $inst min] > $::env(SLACK_SWAP_HOLD_KEEP)} {
    lappend candidates [list $inst [$inst getMaster] [$db findMaster SDFHx1_ASAP7_75t_$vt]]
  }
}
set floor [expr {min($::env(SLACK_SWAP_MARGIN), [sta::worst_slack -max])}]
set kept 0
foreach entry $candidates {
  lassign $entry inst master target
  $inst swapMaster $target
  if {[output_slack $inst] < $::env(SLACK_SWAP_KEEP) || [output_slack $inst min] < $::env(SLACK_SWAP_HOLD_KEEP)
      || [sta::worst_slack -max] < $floor} {
    $inst swapMaster $master
  } else {
    incr kept
  }
}
utl::report "By slack (registers): [llength $candidates] with more than $::env(SLACK_SWAP_MARGIN) ps, $kept to drive 1"

source $script_dir/unloaded_ties.tcl
source $script_dir/hold_buffers_spares.tcl

# Taking hold buffers out gives back setup slack and leaves fewer cells, so
# SLVT goes back once more (17.9% without this in r62).
swap_by_slack lvt $::env(SLACK_SWAP_MARGIN) $::env(SLACK_SWAP_KEEP) -1e6

# Hold once more, for what the changes took from it
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

with_held_ports_timed {
  source $script_dir/post_global_route_fast.tcl
}

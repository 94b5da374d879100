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

# Hold once more, for what the changes took from it
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

with_held_ports_timed {
  source $script_dir/post_global_route_fast.tcl
}

# End of global route: sizes and SLVT given back where slack allows, then
# release 2.0's port buffers, slew repair and overflow guard, scan trees
# included

set script_dir [file dirname [info script]]
source $script_dir/slvt_by_slack_lp.tcl
source $script_dir/held_ports_lp.tcl

# Sizes, then Vt
# Smaller cells change the footprint, so they are legalized and their nets
# routed again. LVT of an SLVT cell has the same footprint.
global_route -start_incremental
estimate_parasitics -global_routing
swap_by_slack smaller $::env(SLACK_SWAP_MARGIN) $::env(SLACK_SWAP_KEEP) $::env(SLACK_SWAP_HOLD_KEEP)
swap_by_slack lvt $::env(SLACK_SWAP_MARGIN) $::env(SLACK_SWAP_KEEP) $::env(SLACK_SWAP_HOLD_KEEP)

# Hold once more, for what the changes took from it
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

with_held_ports_timed {
  source $script_dir/post_global_route_fast.tcl
}

# Repair settings of the router (laypnr) for the layouts of releases 2.3 and 2.4
# The layout hooks source this file where REPAIR_SETTINGS_TCL names it: at
# global placement, after the clock tree, before global route and in each
# ECO round. The tool's own options stand here alone.
#
# Hold repair without padding
# repair_timing pads ends that already meet the hold margin "for coupling
# and variation" (RSZ-9495), up to 0.6% of the area at each call. On r89's
# layout the last hold repair at global route found 5 ends under the margin
# and inserted 1,156 hold buffers, and the ECO round in shift mode found 72
# and inserted 1,792. With REPAIR_HOLD_PADDING = 0 every call takes
# -hold_missed_only, so that hold repair keeps nothing in hand beyond
# HOLD_SLACK_MARGIN, which is the flow's own allowance for what sign-off's
# extraction adds.
set ::repair_options {}
if {[info exists ::env(REPAIR_HOLD_PADDING)] && !$::env(REPAIR_HOLD_PADDING)} {
  lappend ::repair_options -hold_missed_only
  utl::report "Repair settings: hold repair without padding (-hold_missed_only)"
}

# Few cells in the ECO rounds
# Setup repair on the routed layout first sizes every cell of the design
# together, for slack and area (RSZ-9969). In r113's func-mode round that
# pass resized 4,105 cells and took the worst setup slack from +11.7 to
# -7.2 ps, and the repair ended with 5,508 cells resized, 3,671 of them in
# Vt, and 1,130 buffers inserted: 0.5% of the cell area. With REPAIR_ECO_FEW_CELLS = 1
# the ECO rounds (ECO_ODB set) take -few_cells, which keeps setup repair to
# steps that change a few cells at a time, each timed.
if {[info exists ::env(REPAIR_ECO_FEW_CELLS)] && $::env(REPAIR_ECO_FEW_CELLS)
    && [info exists ::env(ECO_ODB)] && $::env(ECO_ODB) ne ""} {
  lappend ::repair_options -few_cells
  utl::report "Repair settings: setup repair of the ECO round by few cells (-few_cells)"
}
if {[llength $::repair_options] && [info commands ::repair_timing_padded] eq ""} {
  rename ::repair_timing ::repair_timing_padded
  proc ::repair_timing {args} {
    if {"-recover_power" in $args} {
      return [uplevel 1 [list ::repair_timing_padded {*}$args]]
    }
    return [uplevel 1 [list ::repair_timing_padded {*}$args {*}$::repair_options]]
  }
}

# Slack beyond the target given for area
# With REPAIR_SPEND_SLACK = 1, timing-driven placement and setup repair give
# slack beyond the setup margin back for area and power (set_opt_config
# -spend_slack 1). It stays off: it took about 70 um2 more out (r97 against
# r99), but it spends the setup slack that the giveback keeps for a spare
# gate (SLACK_SWAP_KEEP), and its placements ended global route with an edge
# over its tracks in r95 and r105.
if {[info exists ::env(REPAIR_SPEND_SLACK)] && $::env(REPAIR_SPEND_SLACK)} {
  set_opt_config -spend_slack 1
  utl::report "Repair settings: slack beyond the target given for area (-spend_slack 1)"
}

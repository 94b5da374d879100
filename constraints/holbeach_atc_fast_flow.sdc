# Holbeach-ATC speed grade: what the layout flow adds to the func constraints (ps)
# The flow repairs func mode alone. In shift mode, the paths from the divider
# registers to the core are bounded to one core period with clock latency
# left out, while in func mode the same paths gain the core tree's depth,
# because the divider registers are clocked at the root. Func-mode hold
# repair then padded their shared stems by up to 350 ps and shift mode
# missed by up to 110 ps. The same bound here keeps the flow's repairs inside
# it. It is tighter than func mode's own setup check on these paths, so it
# makes nothing easier, and sign-off reads the func and shift constraints
# as they are.
set_max_delay 833 -ignore_clock_latency \
  -from [get_cells {u_clock_reset/u_dev_divider/u_divider_reg u_clock_reset/u_sec_divider/u_divider_reg}]

# Slew and capacitance on the routed layout's own extraction
# Nine pins behind one INVx1 reached 335 to 360 ps at SS after routing, over
# the 320 ps limit, where the global-route estimate had kept them under it.
repair_design_helper

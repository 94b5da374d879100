# Fill before detailed routing
# Filler and decap cells go in while no wire is there, so the router works
# around their shapes. The flow's later fill step then finds the rows full.

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

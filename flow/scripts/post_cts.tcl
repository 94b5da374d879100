# Port budgets from the built tree, then repair
# The flow has dropped SDC_FILE by this step, so the path comes as FUNC_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

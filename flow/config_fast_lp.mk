# Holbeach-ATC release 2.1: layout settings of the 1.2 GHz grade for power
# Release 2.0's settings, but where a measure for power needs another. Each
# change says why and what it gained.

include $(dir $(lastword $(MAKEFILE_LIST)))config_fast.mk

# Constraints
# Release 2.0's, written by make into this release's build folder
export SDC_FILE = $(PROJECT_DIR)/build/fast_lp/holbeach_atc_fast_flow.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Floorplan
# Synthesis gates register clocks, and its gates come with the test enable
# tied low. The hook runs release 2.0's scan swap, then joins every gate's
# test enable to scan_en, so that the chains shift through gated registers.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan_lp.tcl

# Clock tree
# Buffers that the tree builder put behind clock gates with few registers
# near by are taken out before the landing step (post_cts_lp.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts_lp.tcl
export GATED_LEAF_MAX_SINKS = 10
export GATED_LEAF_MAX_DISTANCE = 12

# Timing repair
# After the repairs at global route, cells whose output has more than
# SLACK_SWAP_MARGIN ps of func-mode setup slack on the global-route estimate
# go to the next smaller drive, then SLVT cells to LVT, each kept only where
# its output stays above SLACK_SWAP_KEEP ps of setup slack and
# SLACK_SWAP_HOLD_KEEP ps of hold slack (slvt_by_slack_lp.tcl), and hold is
# repaired once more. Without the hold bound, smaller hold buffers on the
# divider's path into its phase register missed hold by 15 ps at FF. The
# estimate read 14 ps less than sign-off's extraction on the first gated
# layout. The flow's own power recovery (RECOVER_POWER) stops on its power
# report, which names no scene, and repair_timing -recover_power took its
# changes back there. With a margin of 30 and no keep value, 13,134 cells
# went to LVT (SLVT 22.0% to 8.3%) and sign-off's setup slack fell from
# +27.9 to +9.2 ps.
export SLACK_SWAP_MARGIN = 40
export SLACK_SWAP_KEEP = 30
export SLACK_SWAP_HOLD_KEEP = 40

# Slew repair
# The timer gives no transition to a net behind a port that case analysis
# holds, so the flow never repaired the scan_en and scan_mode trees, which
# sign-off checks like any other net (runs record r38). The repairs after
# global route and in the ECO round now run with those constants lifted
# (held_ports_lp.tcl). What is left between the flow's slew and sign-off's
# is the parasitics, at most 5.2% inside the block and 9.3% on output port
# nets, so the margin is 10%, not release 2.0's 20%.
export SLEW_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route_lp.tcl
export ECO_PRE_REPAIR_TCL = $(FLOW_DIR)/scripts/eco_repair_lp.tcl

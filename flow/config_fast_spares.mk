# Holbeach-ATC release 2.2: release 2.1's layout settings with spare cells in
# the base layers

include $(dir $(lastword $(MAKEFILE_LIST)))config_fast_lp.mk
include $(FLOW_DIR)/spare_plan.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/build/fast_spares/holbeach_atc_fast_flow.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Placement
# Spare groups go in after global placement and before the chains are
# stitched, so that the spare flops join the chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place_spares.tcl

# Timing repair
# A metal-only fix can't resize a cell or change its Vt, so the giveback
# keeps the setup slack that one spare gate and its wire cost at the grid
# pitch: 53.9 ps on average for the AO22, the dearest kind, at 10.8 um on
# release 2.1's layout (runs record r51). The margin stays 10 ps above the
# keep value, as in release 2.1. With sizes given back first, the SLVT share
# came to 18.7% (r53), so SLVT goes back first here, with no hold bound
# (17.9% without it in r54).
export SLACK_SWAP_MARGIN = 64
export SLACK_SWAP_KEEP = 54
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route_spares.tcl

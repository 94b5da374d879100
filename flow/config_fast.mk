# Holbeach-ATC 1.2 GHz speed grade: layout settings (OpenROAD-flow-scripts, asap7)
# Release 1.0's settings, but where the grade needs another. Each change says why.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints
# The flow reads the grade's func constraints with shift mode's bound on the
# divider paths added (constraints/holbeach_atc_fast_flow.sdc), which make
# writes into the build folder.
export SDC_FILE = $(PROJECT_DIR)/build/fast/holbeach_atc_fast_flow.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/holbeach_atc_fast_shift.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# The outline is release 1.0's, so it is given, not sized from the netlist;
# the hook reports the starting utilization that the grade's netlist gives
# in it, and stops above the specification's 56%.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_fixed.tcl
export FIXED_DIE_AREA = 0 0 261.900 132.030
export FIXED_CORE_AREA = 1.080 1.080 260.820 130.950
export MAX_START_UTILIZATION = 0.56
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_fast.tcl

# Clock tree
# Divided clocks land within 15 ps of clk_core's mean, not 30. In shift mode
# the dev and sec trees hang on the root without their dividers' delay, so
# clk_sec's registers came 60 ps ahead of its func-mode place and scan_clk's
# skew reached 86.3 ps at SS; with one more pad on clk_sec it is 63.5 ps.
export CLOCK_LANDING_TOLERANCE = 15

# Timing repair
# Slew is repaired 20% under the limit, because sign-off read slews of 335 to
# 360 ps at SS (limit 320 ps) where the flow's repair had passed them. The
# margin alone did not clear those (runs record of the grade's layouts).
export SLEW_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route_fast.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route_fast.tcl
export PORT_BUFFER_SKIP = scan_en scan_mode

# ECO round
# Slew is repaired once more on the routed layout's own extraction.
export ECO_PRE_REPAIR_TCL = $(FLOW_DIR)/scripts/eco_fast_repair.tcl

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

# Timing repair
# Slew is repaired 20% under the limit, because routing raised slews that the
# global-route estimate had kept under 320 ps to 335-360 ps at SS.
export SLEW_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route_fast.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route_fast.tcl
export PORT_BUFFER_SKIP = scan_en scan_mode

# ECO round
# Slew is repaired once more on the routed layout's own extraction.
export ECO_PRE_REPAIR_TCL = $(FLOW_DIR)/scripts/eco_fast_repair.tcl

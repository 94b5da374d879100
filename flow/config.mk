# Holbeach-ATC layout settings for OpenROAD-flow-scripts (asap7)

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = asap7
export DESIGN_NAME = holbeach_atc
export DESIGN_NICKNAME = holbeach_atc
export VERILOG_FILES = $(PROJECT_DIR)/rtl/atc_pkg.sv $(filter-out %/atc_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/holbeach_atc_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/holbeach_atc_shift.sdc

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is there for
# repair only and is held under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells that the flow may not add. The kit's congestion list, plus DFFHQx4,
# which has no scan twin. Scan flops and clock gates come only from the RTL
# and the scan swap.
export FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_size.tcl
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_MARGIN = 1.08
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export CLOCK_TAP_CELL = BUFx2_ASAP7_75t_L
export CLOCK_ROOT_HEIGHT =
export CLOCK_ROOT_MUX = u_clock_reset/u_root_mux/u_mux
# The divider registers stay out of the chains and are clocked ahead of the
# tree. Their phase registers are ordinary core flops.
export DIVIDER_REGISTERS = u_clock_reset/u_dev_divider/* u_clock_reset/u_sec_divider/*
export DIVIDER_PHASE_REGISTERS = */u_phase_reg
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_HALO = 2.0 2.0
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export CHANNEL_MOUTH_DEPTH = 4.0
export REGFILE_WEST_OFFSET = 20.0
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The movable cells fill about 44% of the free core area. At a target of 0.55
# the placer packed the request table's logic, and global route overflowed
# there along the grid's M5 straps (runs record of global-route overflow).
export PLACE_DENSITY = 0.47
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_BAND_HEIGHT = 10.8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
# The tree is SLVT BUFx12 to BUFx24 under a BUFx24 root, and every cell on
# the clock path (root mux, clock muxes, clock gates, dividers) is swapped to
# SLVT before the tree is built, for clk_core's 350 ps insertion cap. The
# skew bound leaves room under the specification's 80 ps for the macro clock
# pins, the dividers and routing. The trees are not balanced against each
# other, because the tree builder would not count the divider ahead of the
# dev and sec trees; the landing step in the post-tree hook levels them.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export FLOW_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 45 -repair_clock_nets -no_tree_balance
export CTS_MAX_SKEW = 40
export CLOCK_CELL_VT = SL
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_PAD_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_LANDING_TOLERANCE = 30
export CLOCK_PAD_LIMIT = 20
export CLOCK_PAD_DELAY = 25
# clk_core's insertion cap, less a margin for routing
export CLOCK_MASTER_CAP = 330

# Port budgets are set again from the built tree before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# Timing repair
# Setup is repaired at the slow corner and hold at the fast one.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

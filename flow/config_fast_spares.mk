# Holbeach-ATC release 2.3: release 2.1's layout settings with spare cells in
# the base layers

include $(dir $(lastword $(MAKEFILE_LIST)))config_fast_lp.mk
include $(dir $(lastword $(MAKEFILE_LIST)))spare_plan.mk

# Cells that the flow may not add
# Release 1.0's list, but the delay cells HB1xp67 to HB4xp67 are free for
# hold repair. The kit's list bars every cell of the xp drives, and hold
# repair then strings BUFx2 and BUFx4 cells: at FF into 1.44 fF, BUFx2_R
# gives 12.8 ps in 0.073 um2 and BUFx4_R about 16 ps in 0.102 um2, where
# HB2xp67_R gives 23.7 ps in 0.073 um2 and HB4xp67_R 40.7 ps in 0.102 um2.
# The layout already holds about 5,500 INVxp33 cells from the scan swap.
# The port buffers stay BUFx3_ASAP7_75t_SL, which the flow took before as
# the smallest buffer; HB1xp67 would take that place now.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_SL
export FLOW_DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline stays release 1.0's. The 64-place in-flight page table and the
# second fill context add about 2,700 registers, 6.5% of the synthesized
# area, so the netlist now starts at about 58% of the free core.
export MAX_START_UTILIZATION = 0.60

# Constraints
export SDC_FILE = $(PROJECT_DIR)/build/fast_spares/holbeach_atc_fast_flow.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# Placement
# Spare groups go in after global placement and before the chains are
# stitched, so that the spare flops join the chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place_spares.tcl

# Clock tree
# Release 2.3 has 16,080 clk_core sinks. With clusters of 30 within 45 um the
# tree came one level deeper than release 2.2's, and behind 502 clock gates
# whose registers lay over 12 um away a buffer stayed. On release 2.3's first
# record run clk_core's latest sink came to 368.4 ps at SS (limit 350 ps; runs
# record r86), most of the late ones behind a gate and its buffer. Clusters
# of up to 50 within 60 um, and the buffer behind a gate taken out up to
# 20 um, took the latest sink to 332.3 ps on the flow's own extraction
# (364.1 before). Gates that now drive registers over 12 um away go one size
# up in the ECO round, for the clock slew limit.
export FLOW_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 50 -sink_clustering_max_diameter 60 -repair_clock_nets -no_tree_balance
export GATED_LEAF_MAX_DISTANCE = 20

# Timing repair
# A metal-only fix can't resize a cell or change its Vt, so the giveback
# keeps the setup slack that one spare gate and its wire cost at the grid
# pitch: 53.9 ps on average for the AO22, the dearest kind, at 10.8 um on
# release 2.1's layout (runs record r51). The margin stays 10 ps above the
# keep value, as in release 2.1. With sizes given back first, the SLVT share
# came to 18.7% (r53), so SLVT goes back first here, with no hold bound
# (17.9% with it in r54). Registers go back to drive 1 too, since the cell
# area outside the spares came to 12,952.9 um2 in r56, over release 2.0's
# 12,855.2 um2. For the same reason, the tie cells that held the clock
# gates' test enables low go, since they have no load once those join
# scan_en (621 cells, 27 um2). Taken out at the floorplan, they moved the
# lookup pipe's S4 registers into the south end of a channel, and global
# route overflowed there (r57 to r59), so they go after global route.
export SLACK_SWAP_MARGIN = 64
export SLACK_SWAP_KEEP = 54
# Hold buffers go where their loads keep HOLD_BUFFER_KEEP ps of hold slack
# without them (hold_buffers_spares.tcl), since r60 still had 12,925.5 um2
# outside the spares: 25 ps, the hold margin of 15 ps and 10 ps for the
# estimate, where release 2.2 kept 40 ps. Chains into scan inputs go too,
# and the ECO round in func mode gives hold buffers back once more on the
# routed layout, down to 10 ps (eco_func_spares.tcl). On release 2.3's
# layout, hold buffers took 788.5 um2 of r89's 14,815.0 um2 of cells
# (runs record r93 to r106).
export HOLD_BUFFER_KEEP = 25
export HOLD_BUFFER_SCAN_INPUTS = 1
export ECO_HOLD_BUFFER_KEEP = 10
export ECO_HOLD_BUFFER_SETUP_FLOOR = 0
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route_spares.tcl

# ECO round
# Macro clock pins on leaves of at least BUFx16f, and a leaf of their own
# where their leaf is over 15 um away (eco_macro_leaves.tcl): clk_core's
# latest sink, way 3's tag RAM on a BUFx12 leaf, came to 350.3 ps at SS on
# r63, over the 350 ps limit (runs record r68).
export ECO_PRE_REPAIR_TCL = $(FLOW_DIR)/scripts/eco_repair_spares.tcl
# A round in func mode, with setup and hold margins of 30 and 5 ps, comes
# first (the make include passes them with the func constraints). Release
# 2.3's first record run found one input path (tlp_rx_valid into the receive
# register) 3.9 ps short of setup at SS and three paths from the dev divider
# into way 3's tag RAM address 3.9 ps short of hold at FF, all left from the
# repair at global route. The flow read those hold paths 7.8 ps short, so a
# small hold margin reaches them; at 25 ps the round took 9,598 hold buffers
# for 7,964 endpoints. With the tree of r87, a round at 20 ps left the same
# input path at +20.3 ps in the flow's reading and 1.4 ps short in
# sign-off's, whose port budget counts from a register 39.5 ps later than
# the path's own, so the setup margin is 30 ps.
export MACRO_LEAF_CELL = BUFx16f_ASAP7_75t_SL
export MACRO_LEAF_MAX_DISTANCE = 15
# Clock gates that drive registers over 12 um away go one size up
# (eco_gate_drive.tcl): with the buffers behind gates taken out up to 20 um,
# r88 read 66.0 ps of clock slew at TT at 21 register pins (limit 60).
export GATE_DRIVE_CELL = ICGx2_ASAP7_75t_SL
export GATE_DRIVE_MIN_DISTANCE = 12

# Global route
# M2 to M4 keep 90% of their tracks back in the strip under the south SRAM
# row (flow/scripts/pre_global_route_fast.tcl): with the delay cells freed,
# global route ended with six edges a track into the reserve there (r96),
# and with the strip adjustment one (r99).
export SOUTH_STRIP_ADJUSTMENT = 0.9

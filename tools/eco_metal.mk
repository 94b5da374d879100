# Metal-only ECO stage on a routed database (laypnr, KLayout for the GDS)
# Included by the project Makefile after flow.mk.

METAL_ECO_START ?= $(SIGNED_RESULTS)/6_final.odb
METAL_ECO_SDC ?= $(firstword $(wildcard $(dir $(METAL_ECO_START))6_final.sdc $(dir $(METAL_ECO_START))6_1_fill.sdc))
METAL_ECO_EDITS ?=
METAL_ECO_OUT ?= $(PROJECT_DIR)/build/metal_eco
METAL_ECO_THREADS ?= $(NUM_CORES)
METAL_ECO_CONFIG ?= $(FLOW_CONFIG)
METAL_ECO_SCRIPT := $(PROJECT_DIR)/flow/scripts/eco_metal.tcl
# laypnr's detailed_route cures antennas with diodes or repeaters unless told
# to use metal bridges alone, and a metal-only change may add no cell.
METAL_ECO_ROUTE_ARGS := -bridge_antennas

# The flow's work folders all point at the output folder, so that the GDS
# merge reads the DEF from the folder that its technology file counts the
# LEF paths from. Streamed from another folder, the GDS loses its signal
# vias with warnings only, so those warnings fail the stage.
# metal_eco_orfs OUT
metal_eco_orfs = $(ORFS) DESIGN_CONFIG=$(METAL_ECO_CONFIG) NUM_CORES=$(METAL_ECO_THREADS) \
  WORK_HOME=$(1)/work RESULTS_DIR=$(1) LOG_DIR=$(1)/logs OBJECTS_DIR=$(1)/objects REPORTS_DIR=$(1)/reports

# metal_eco_run OUT EDITS LOG
metal_eco_run = $(call metal_eco_orfs,$(1)) METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_SDC=$(METAL_ECO_SDC) \
  METAL_ECO_EDITS=$(2) METAL_ECO_OUT=$(1) METAL_ECO_ROUTE_ARGS='$(METAL_ECO_ROUTE_ARGS)' \
  run RUN_SCRIPT=$(METAL_ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_metal > $(3) 2>&1

.PHONY: metal-eco metal-eco-bad
metal-eco: $(METAL_ECO_OUT)/6_final.gds

$(METAL_ECO_OUT)/6_final.gds: $(METAL_ECO_START) $(METAL_ECO_EDITS) $(METAL_ECO_SCRIPT)
	@test -n "$(METAL_ECO_EDITS)" || { echo "metal ECO: no edit list (METAL_ECO_EDITS)"; exit 1; }
	@test -n "$(METAL_ECO_SDC)" || { echo "metal ECO: no constraints beside $(METAL_ECO_START)"; exit 1; }
	mkdir -p $(METAL_ECO_OUT)/logs
	rm -f $(addprefix $(METAL_ECO_OUT)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds 6_1_merged.gds \
	  6_final_failed.odb 6_final_drc.rpt 6_final_antenna.rpt)
	$(call metal_eco_run,$(METAL_ECO_OUT),$(METAL_ECO_EDITS),$(METAL_ECO_OUT)/logs/eco_metal.log) || \
	  { grep -E "FLW-09|ERROR" $(METAL_ECO_OUT)/logs/eco_metal.log; exit 1; }
	grep "^metal ECO" $(METAL_ECO_OUT)/logs/eco_metal.log
	test -f $(METAL_ECO_OUT)/6_final.def
	$(call metal_eco_orfs,$(METAL_ECO_OUT)) do-gds > $(METAL_ECO_OUT)/logs/gds.log 2>&1 || { tail -20 $(METAL_ECO_OUT)/logs/gds.log; exit 1; }
	! grep -E "Invalid via name|Cannot determine routing layers" $(METAL_ECO_OUT)/logs/gds.log
	rm -f $(METAL_ECO_OUT)/6_1_merged.gds

# Bad edit lists
# Lines that name no cell, no pin, a supply or nothing to parse stop the
# stage before the database changes. Edits that give a net two drivers, or
# loads without one, stop it before routing.
METAL_ECO_BAD_OUT := $(METAL_ECO_OUT)/bad

metal-eco-bad:
	mkdir -p $(METAL_ECO_BAD_OUT)/logs
	for case in metal_eco_bad metal_eco_drivers_bad; do \
	  ! ( $(call metal_eco_run,$(METAL_ECO_BAD_OUT),$(CASES)/$$case.edits,$(METAL_ECO_BAD_OUT)/$$case.log) ) || \
	    { echo "metal ECO: $$case.edits passed"; exit 1; }; \
	  grep -E "FLW-091" $(METAL_ECO_BAD_OUT)/$$case.log; \
	  $(call expect_failure,$(METAL_ECO_BAD_OUT)/$$case.log,$(CASES)/$$case.expected); \
	done
	test ! -f $(METAL_ECO_BAD_OUT)/6_final.odb

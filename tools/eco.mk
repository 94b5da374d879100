# Release 1.1: synthesis of the patched sources and the ECO round on the
# release 1.0 layout (gatesyn, laypnr, poppy)
# Included by the project Makefile after flow.mk, which builds release 1.0.

ECO_SRC := $(PROJECT_DIR)/build/eco/src
ECO_STAMP := $(ECO_SRC)/.applied
ECO_RTL_FILES = $(ECO_SRC)/rtl/atc_pkg.sv $(filter-out %/atc_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

# Synthesis of the patched RTL, with release 1.0's script and settings
ECO_SYNTH_DIR := $(PROJECT_DIR)/build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	$(GATESYN) $(PROJECT_DIR)/tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# ECO round on release 1.0's final database (laypnr)
# The round writes 6_1_fill.odb of its own flow variant, from which the flow
# makes that variant's final report, DEF, netlist and GDS, as for release 1.0.
ECO11_VARIANT := release_1_1
ECO11_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO11_VARIANT)
ECO11_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(ECO11_VARIANT)
ECO11_DEF := $(ECO11_RESULTS)/6_final.def
ECO11_LAYOUT := $(PROJECT_DIR)/build/eco/layout
ECO11_CONE := $(ECO11_LAYOUT)/cone.tcl
ECO11_PORTS := axil_bresp[1] axil_rresp[1]
ECO11_CLOCK_FROM := u_csr*

.PHONY: eco-cone eco-layout
eco-cone: $(ECO11_CONE)
eco-layout: $(ECO11_DEF)

$(ECO11_CONE): $(ECO_SYNTH_NETLIST) $(SIGNED_DEF) $(PROJECT_DIR)/scripts/eco_cone.py
	mkdir -p $(ECO11_LAYOUT)
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_cone.py --netlist $(ECO_SYNTH_NETLIST) --layout-netlist $(SIGNED_RESULTS)/6_final.v \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) $(addprefix --port ,$(ECO11_PORTS)) --prefix eco11_ \
	  --tcl $@ --table $(ECO11_LAYOUT)/cone.tsv

$(ECO11_DEF): $(ECO11_CONE) $(SIGNED_DEF) $(PROJECT_DIR)/flow/scripts/eco_release.tcl $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
	mkdir -p $(ECO11_RESULTS) $(ECO11_LOGS)
	rm -f $(ECO11_RESULTS)/6_1_fill.odb
	cd $(FLOW_BUILD) && ECO_ODB=$(SIGNED_RESULTS)/6_final.odb ECO_SDC=$(FUNC_SDC) ECO_CONE_TCL=$(ECO11_CONE) \
	  ECO_PREFIX=eco11_ ECO_CLOCK_FROM='$(ECO11_CLOCK_FROM)' ECO_REPORT=$(ECO11_LAYOUT)/changes.tsv \
	  ECO_OUT=$(ECO11_RESULTS)/6_1_fill.odb ECO_DEF=$(ECO11_RESULTS)/6_1_fill.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  $(ORFS_LATE) FLOW_VARIANT=$(ECO11_VARIANT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_release.tcl \
	  > $(ECO11_LOGS)/eco.log 2>&1 || { tail -30 $(ECO11_LOGS)/eco.log; exit 1; }
	test -f $(ECO11_RESULTS)/6_1_fill.odb || { tail -30 $(ECO11_LOGS)/eco.log; exit 1; }
	cp $(SIGNED_RESULTS)/6_1_fill.sdc $(ECO11_RESULTS)/6_1_fill.sdc
	$(ORFS_LATE) FLOW_VARIANT=$(ECO11_VARIANT) do-6_report do-gds

# Four-state start of a netlist (poppy)
# The same test bench and sequences as for the RTL, on the final netlist with
# the kit's cell models.
FOUR_STATE_NETLIST ?= $(SIGNED_RESULTS)/6_final.v
FOUR_STATE_NETLIST_FILES = $(FOUR_STATE_NETLIST) $(wildcard $(PROJECT_DIR)/rtl/models/*.sv) $(FOUR_STATE_BUILD)/fakeram_256x64.v \
  $(foreach vt,R L SL,$(FOUR_STATE_BUILD)/cells/cells_$(vt).v)

# four_state_netlist SEQUENCE LOG
four_state_netlist = $(POPPY) sim --threads $(NUM_CORES) --seed $(SIM_SEED) --timescale 1ns/1ps --top four_state_tb \
  $(FOUR_STATE_NETLIST_FILES) $(PROJECT_DIR)/tests/four_state/four_state_tb.sv +sequence=$(1) > $(2) 2>&1; \
  status=$$?; grep -vE "warning" $(2); test $$status -eq 0 && grep -q "^four-state: PASS" $(2)

.PHONY: check-four-state-netlist check-four-state-netlist-bad
check-four-state-netlist: four-state-models
	@$(call four_state_netlist,$(PROJECT_DIR)/tests/four_state/power_on.seq,$(FOUR_STATE_BUILD)/four_state_netlist.log)

check-four-state-netlist-bad: four-state-models
	! ( $(call four_state_netlist,$(CASES)/four_state_bad.seq,$(FOUR_STATE_BUILD)/four_state_netlist_bad.log) )
	@$(call expect_failure,$(FOUR_STATE_BUILD)/four_state_netlist_bad.log,$(CASES)/four_state_bad.expected)

# Clock arrival of the added registers against the rest of clk_dev (laypnr),
# at each corner, with the ECO's own sign-off extraction
ECO11_REGISTERS := u_csr/write_error* u_csr/read_error*
ECO11_SPEF_DIR := $(PROJECT_DIR)/build/signoff/holbeach_atc_eco/parasitics

.PHONY: eco-clock-arrival
eco-clock-arrival: $(ECO11_DEF)
	@export CHECK_REGISTERS='$(ECO11_REGISTERS)'; \
	$(call clock_session,eco_clock_arrival.tcl,SS,func,$(ECO11_DEF),$(FUNC_SDC),$(ECO11_SPEF_DIR)/SS.spef,,$(ECO11_LAYOUT)/clock_arrival_ss.log) && \
	$(call clock_session,eco_clock_arrival.tcl,FF,func,$(ECO11_DEF),$(FUNC_SDC),$(ECO11_SPEF_DIR)/FF.spef,,$(ECO11_LAYOUT)/clock_arrival_ff.log)

# Hand-off views of release 1.1 (laypnr)
# The views and read-backs of release 1.0, on the ECO's layout and its own
# sign-off outputs. The abstract and pin order must equal release 1.0's,
# which are made again from release 1.0's final database, and a copy of the
# abstract with pins moved must not.
ECO11_VIEWS := $(PROJECT_DIR)/build/eco/views
ECO11_VIEWS_WORK := $(PROJECT_DIR)/build/eco/views_work
ECO11_CROSSING_REPORTS := $(PROJECT_DIR)/build/eco/crossing_skew_ss.txt $(PROJECT_DIR)/build/eco/crossing_skew_ff.txt
ECO_VIEW_VARS = -o $(ECO11_DEF) SIGNED_RESULTS=$(ECO11_RESULTS) SIGNOFF_SPEF_DIR=$(ECO11_SPEF_DIR) \
  VIEWS=$(ECO11_VIEWS) VIEWS_WORK=$(ECO11_VIEWS_WORK) CROSSING_REPORT=$(word 1,$(ECO11_CROSSING_REPORTS)) \
  CROSSING_FAST_REPORT=$(word 2,$(ECO11_CROSSING_REPORTS)) VIEW_CROSSING_REPORTS="$(ECO11_CROSSING_REPORTS)"
RELEASE_1_0_VIEWS := $(ECO11_VIEWS_WORK)/release_1_0

.PHONY: views-eco views-eco-compare
views-eco:
	$(MAKE) --no-print-directory views views-readback views-readback-bad $(ECO_VIEW_VARS)
	$(MAKE) --no-print-directory views-eco-compare

views-eco-compare: $(SIGNED_DEF)
	rm -rf $(RELEASE_1_0_VIEWS) && mkdir -p $(RELEASE_1_0_VIEWS)
	cd $(RELEASE_1_0_VIEWS) && VIEW_ODB=$(SIGNED_RESULTS)/6_final.odb VIEW_LEF=$(RELEASE_1_0_VIEWS)/$(DESIGN).lef \
	  $(call view_session,scripts/abstract_lef.tcl,$(RELEASE_1_0_VIEWS)/abstract.log)
	$(PYTHON) $(PROJECT_DIR)/scripts/pin_order.py $(SIGNED_DEF) > $(RELEASE_1_0_VIEWS)/$(DESIGN)_pins.txt
	cmp $(RELEASE_1_0_VIEWS)/$(DESIGN).lef $(ECO11_VIEWS)/$(DESIGN).lef
	@echo "abstract: release 1.1's $(DESIGN).lef equals release 1.0's"
	cmp $(RELEASE_1_0_VIEWS)/$(DESIGN)_pins.txt $(ECO11_VIEWS)/$(DESIGN)_pins.txt
	@echo "pin order: release 1.1's $(DESIGN)_pins.txt equals release 1.0's"
	sed -f $(CASES)/views_lef_bad.sed $(ECO11_VIEWS)/$(DESIGN).lef > $(RELEASE_1_0_VIEWS)/bad.lef
	! cmp -s $(RELEASE_1_0_VIEWS)/$(DESIGN).lef $(RELEASE_1_0_VIEWS)/bad.lef
	@echo "abstract: a copy with moved pins differs, as it must"

# Equivalence of the ECO's final netlist with the patched RTL (eqcheck)
# The placed-netlist proof of flow.mk, on the final database of the round,
# with the reference and hints from the patched sources. Release 1.0's final
# database against the same RTL must fail, on the response bits.
ECO_EQ_VARS = -o $(PLACED_DEF) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-eqcheck eco-eqcheck-bad
eco-eqcheck: $(ECO11_DEF)
	$(MAKE) --no-print-directory eqcheck $(ECO_EQ_VARS) PLACED_ODB=$(ECO11_RESULTS)/6_final.odb EQ_DIR=$(PROJECT_DIR)/build/eco/eqcheck

eco-eqcheck-bad: $(ECO11_DEF)
	! $(MAKE) --no-print-directory eqcheck $(ECO_EQ_VARS) PLACED_ODB=$(SIGNED_RESULTS)/6_final.odb \
	  EQ_DIR=$(PROJECT_DIR)/build/eco/eqcheck_bad > $(PROJECT_DIR)/build/eco/eqcheck_bad.log 2>&1
	grep -E "Verdict: NOT-EQUIVALENT" $(PROJECT_DIR)/build/eco/eqcheck_bad/eqcheck.log
	grep -F "Found difference for PO: axil_bresp[1]" $(PROJECT_DIR)/build/eco/eqcheck_bad/eqcheck.log

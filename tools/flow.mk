# Tool commands for synthesis, layout, simulation and equivalence
# Included by the project Makefile. Runs go to build/flow, with four threads.

PROJECT_DIR := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4
PYTHON ?= python3

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck

DESIGN := holbeach_atc
RTL_FILES ?= $(PROJECT_DIR)/rtl/atc_pkg.sv $(filter-out %/atc_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
FUNC_SDC := $(PROJECT_DIR)/constraints/holbeach_atc_func.sdc
SHIFT_SDC := $(PROJECT_DIR)/constraints/holbeach_atc_shift.sdc

# Synthesis (gatesyn)
# Slow corner, LVT then RVT; flops only in LVT. SLVT is left to the flow's
# repair, which keeps it under the 35% cap more easily than synthesis would.
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
SRAM_NAMES := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
SYNTH_LIB_FILES := $(foreach vt,L R,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(foreach name,$(SRAM_NAMES),$(LIB_NLDM)/$(name).lib)
SYNTH_LEF_FILES := $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# The flow's repair also uses SLVT, so checks of its netlists read all three.
SLOW_LIB_FILES := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(foreach name,$(SRAM_NAMES),$(LIB_NLDM)/$(name).lib)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	$(GATESYN) $(PROJECT_DIR)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# Layout flow (OpenROAD-flow-scripts on laypnr)
# The flow starts from the synthesized netlist: its own synthesis step is
# marked done with -o. DONT_USE_CELLS goes on the command line because the
# platform sets it after the design's settings.
ORFS_WORK := $(FLOW_BUILD)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(LAYPNR) \
  DONT_USE_CELLS='$$(FLOW_DONT_USE_CELLS)' \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
PLACED_ODB := $(ORFS_RESULTS)/3_3_place_gp.odb
PLACED_DEF := $(FLOW_BUILD)/placed.def
PLACED_NETLIST := $(FLOW_BUILD)/placed.v

.PHONY: flow-clean flow-place
flow-clean:
	rm -rf $(addprefix $(ORFS_WORK)/,results logs objects reports)

flow-place: $(PLACED_ODB)

FLOW_HOOKS := $(addprefix $(PROJECT_DIR)/flow/scripts/,floorplan_size.tcl pin_place.tcl scan_swap.tcl macro_place.tcl \
  pdn.tcl scan_stitch.tcl)

$(PLACED_ODB): $(SYNTH_NETLIST) $(FUNC_SDC) $(PROJECT_DIR)/flow/config.mk $(FLOW_HOOKS)
	rm -rf $(addprefix $(ORFS_WORK)/,results logs objects reports)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $@

# Placed database checks (laypnr)
# The func session fails on an unconstrained endpoint, an illegal macro or an
# unconnected supply. In both sessions a constraint that names nothing shows as
# a "not found" or "does nothing" warning of the timer, which fails too.
.PHONY: flow-check
flow-check: $(PLACED_DEF)

$(PLACED_DEF): $(PLACED_ODB) $(SHIFT_SDC) $(PROJECT_DIR)/flow/scripts/check_placed.tcl
	cd $(FLOW_BUILD) && for mode in shift func; do \
	  CHECK_MODE=$$mode CHECK_ODB=$(PLACED_ODB) CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(PLACED_NETLIST) \
	  CHECK_SDC=$(PROJECT_DIR)/constraints/holbeach_atc_$$mode.sdc \
	  CHECK_LIBS="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit $(PROJECT_DIR)/flow/scripts/check_placed.tcl > check_$$mode.log 2>&1; \
	  status=$$?; cat check_$$mode.log | grep -E "^(Check|\[ERROR|Error)" ; \
	  if [ $$status -ne 0 ]; then rm -f $(PLACED_DEF); echo "placed check ($$mode) failed"; exit 1; fi; \
	  if grep -E "STA-[0-9]+.*(not found|does nothing)" check_$$mode.log; then \
	    echo "a constraint names nothing ($$mode)"; exit 1; fi; \
	done

# Equivalence (eqcheck)
# The placed netlist, scan stitched, against the RTL, with scan_en held at 0
# and the scan outputs taken off both sides. eqcheck refuses symbolic links
# and inputs in its own folder, so it runs in the real folder with the inputs
# one level below.
EQ_DIR := $(FLOW_BUILD)/eqcheck
EQ_WALL_S ?= 1200

.PHONY: eqcheck
eqcheck: $(PLACED_DEF)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	CHECK_ODB=$(PLACED_ODB) EQ_NETLIST=$(EQ_DIR)/in/net.v \
	  $(LAYPNR) -exit $(PROJECT_DIR)/tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	$(PYTHON) -c 'import sys; print("\n".join(sys.argv[1:]))' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIB_FILES),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'scan_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml; status=$$?; \
	  echo "eqcheck exit $$status"; test $$status -eq 0

comma := ,
space := $(subst x, ,x)

# Simulation (poppy)
# Four-state by default; the bench owner gives the file list and top.
SIM_FILELIST ?= $(PROJECT_DIR)/tb/files.f
SIM_TOP ?= tb
SIM_SEED ?= 1

.PHONY: sim
sim:
	cd $(PROJECT_DIR) && $(POPPY) sim -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED)

# Early sign-off on the placed DEF
.PHONY: early
early: $(PLACED_DEF)
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Floorplan and scan targets
FLOORPLAN_CHECK := $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(PROJECT_DIR)/flow/config.mk \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach name,$(SRAM_NAMES),--lef $(PLATFORM_DIR)/lef/$(name).lef)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)

# A placement with known faults must fail the check, and on each of them,
# so that a crash or an unread file is not taken for the expected failure.
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	! $(FLOORPLAN_CHECK) --def $(PROJECT_DIR)/tests/cases/floorplan_bad.def > $(FLOW_BUILD)/floorplan_bad.txt
	cat $(FLOW_BUILD)/floorplan_bad.txt
	while read -r expected; do \
	  grep -qF "$$expected" $(FLOW_BUILD)/floorplan_bad.txt || { echo "missed fault: $$expected"; exit 1; }; \
	done < $(PROJECT_DIR)/tests/cases/floorplan_bad.expected

# CI flow part
.PHONY: ci-flow
ci-flow: flow-check check-floorplan check-floorplan-bad eqcheck early

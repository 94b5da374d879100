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
# The constraints that the layout flow reads; a speed grade adds to func mode's.
FLOW_SDC ?= $(FUNC_SDC)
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
FAST_LIB_FILES := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*.lib.gz)) \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib) $(foreach name,$(SRAM_NAMES),$(LIB_NLDM)/$(name).lib)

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
# FLOW_CONFIG names the layout settings; a speed grade passes its own, and
# FLOW_EXTRA_HOOKS the hook scripts that only it reads.
FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
FLOW_EXTRA_HOOKS ?=
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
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

FLOW_HOOKS := $(addprefix $(PROJECT_DIR)/flow/scripts/,floorplan_size.tcl pin_place.tcl post_floorplan.tcl scan_swap.tcl \
  dividers.tcl macro_place.tcl pdn.tcl scan_stitch.tcl)

$(PLACED_ODB): $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) $(FLOW_HOOKS) $(FLOW_EXTRA_HOOKS)
	rm -rf $(addprefix $(ORFS_WORK)/,results logs objects reports)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $@

# Clock tree to GDS (laypnr)
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# so the bound joins the flow's own tree options here. Each stage leaves its
# database in the results folder.
ORFS_LATE := $(ORFS) CTS_ARGS='$$(FLOW_CTS_ARGS) -max_skew $$(CTS_MAX_SKEW)'
CTS_ODB := $(ORFS_RESULTS)/4_cts.odb
GRT_ODB := $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(ORFS_RESULTS)/5_route.odb
FINAL_DEF := $(ORFS_RESULTS)/6_final.def
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds
FINAL_SPEF := $(ORFS_RESULTS)/6_final.spef
CTS_HOOKS := $(addprefix $(PROJECT_DIR)/flow/scripts/,dividers.tcl pre_cts.tcl post_cts.tcl)

.PHONY: flow-cts flow-grt flow-route flow-final
flow-cts: $(CTS_ODB)
flow-grt: $(GRT_ODB)
flow-route: $(ROUTED_ODB)
flow-final: $(FINAL_DEF) $(FINAL_GDS)

$(CTS_ODB): $(PLACED_ODB) $(CTS_HOOKS)
	$(ORFS_LATE) clean_cts
	$(ORFS_LATE) $@

$(GRT_ODB): $(CTS_ODB) $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
	$(ORFS_LATE) $@

$(ROUTED_ODB): $(GRT_ODB) $(PROJECT_DIR)/flow/scripts/pre_detail_route.tcl
	$(ORFS_LATE) $@

$(FINAL_DEF): $(ROUTED_ODB)
	$(ORFS_LATE) $(ORFS_LOGS)/6_report.log

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS_LATE) $@

# ECO on the routed database (laypnr)
# The round reads base/6_final.odb and writes the eco variant's 6_1_fill.odb,
# from which the flow makes that variant's final report, DEF and GDS. The
# flow's run target pipes through tee, which hides the tool's exit status, so
# the round counts as done only when its database is there.
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
SIGNOFF_SPEF_DIR := $(PROJECT_DIR)/build/signoff/$(DESIGN)/parasitics

# The round reads one mode's constraints; ECO_MODE_SDC picks them (shift-mode
# hold is repaired with the shift SDC), and ECO_START the database it starts from.
# With ECO_FUNC_SDC set, a round in func mode with its own margins comes first,
# and the mode's round starts from its database.
ECO_START ?= $(ORFS_RESULTS)/6_final.odb
ECO_MODE_SDC ?= $(ORFS_RESULTS)/6_1_fill.sdc
# ECO_FUNC_PRE_REPAIR_TCL names a hook for the func-mode round, before its
# repair, and ECO_MODE_HOLD_MARGIN the mode's round's hold margin where it is
# not the flow's.
ECO_FUNC_PRE_REPAIR_TCL ?=
ECO_MODE_HOLD_MARGIN ?=

# The eco variant's final layout is the one signed off, and the one the
# clock, Vt and scan checks read.
SIGNED_RESULTS := $(ECO_RESULTS)
SIGNED_DEF := $(SIGNED_RESULTS)/6_final.def
SIGNED_SPEF := $(SIGNED_RESULTS)/6_final.spef

.PHONY: flow-eco
flow-eco: $(SIGNED_DEF)

$(SIGNED_DEF): $(FINAL_DEF) $(PROJECT_DIR)/flow/scripts/eco.tcl
	mkdir -p $(ECO_RESULTS) $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_func.odb
	if [ -n "$(ECO_FUNC_SDC)" ]; then \
	  cd $(FLOW_BUILD) && ECO_ODB=$(ECO_START) ECO_SDC=$(ECO_FUNC_SDC) ECO_SPEF_DIR= \
	    ECO_OUT=$(ECO_RESULTS)/6_1_func.odb ECO_DEF=$(ECO_RESULTS)/6_1_func.def \
	    FAST_LIBS="$(FAST_LIB_FILES)" SLOW_LIBS="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	    $(ORFS_LATE) FLOW_VARIANT=eco SETUP_SLACK_MARGIN=$(ECO_FUNC_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_FUNC_HOLD_MARGIN) \
	    ECO_PRE_REPAIR_TCL=$(ECO_FUNC_PRE_REPAIR_TCL) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl \
	    > $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco/eco_func.log 2>&1 || { tail -30 $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco/eco_func.log; exit 1; }; \
	  test -f $(ECO_RESULTS)/6_1_func.odb || { tail -30 $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco/eco_func.log; exit 1; }; \
	fi
	cd $(FLOW_BUILD) && ECO_ODB=$(if $(ECO_FUNC_SDC),$(ECO_RESULTS)/6_1_func.odb,$(ECO_START)) ECO_SDC=$(ECO_MODE_SDC) \
	  ECO_SPEF_DIR= \
	  ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_DEF=$(ECO_RESULTS)/6_1_fill.def \
	  FAST_LIBS="$(FAST_LIB_FILES)" SLOW_LIBS="$(SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  $(ORFS_LATE) FLOW_VARIANT=eco $(if $(ECO_MODE_HOLD_MARGIN),HOLD_SLACK_MARGIN=$(ECO_MODE_HOLD_MARGIN)) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl \
	  > $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco/eco.log 2>&1 || { tail -30 $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco/eco.log; exit 1; }
	test -f $(ECO_RESULTS)/6_1_fill.odb || { tail -30 $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_LATE) FLOW_VARIANT=eco do-6_report do-gds

# Placed database checks (laypnr)
# The func session fails on an unconstrained endpoint, an illegal macro or an
# unconnected supply. In both sessions a constraint that names nothing shows as
# a "not found" or "does nothing" warning of the timer, which fails too.
.PHONY: flow-check
flow-check: $(PLACED_DEF)

$(PLACED_DEF): $(PLACED_ODB) $(SHIFT_SDC) $(PROJECT_DIR)/flow/scripts/check_placed.tcl
	cd $(FLOW_BUILD) && for entry in shift:$(SHIFT_SDC) func:$(FUNC_SDC); do mode=$${entry%%:*}; \
	  CHECK_MODE=$$mode CHECK_ODB=$(PLACED_ODB) CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(PLACED_NETLIST) \
	  CHECK_SDC=$${entry#*:} \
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
FLOORPLAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(FLOW_CONFIG) \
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

# Clock and Vt targets on the final layout (laypnr for the clock checks)
# The clock checks read the final DEF once per corner and mode, each in a
# laypnr session of its own, because generated-clock latencies mix when one
# session holds both corners. A corner reads sign-off's extraction when it
# belongs to this build and is no older than the layout. Only the slow corner
# falls back on the flow's own extraction, which is a single one, so the fast
# corner fails without sign-off's. Each bad case must fail on every line of
# its .expected file.
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
DIVIDER_REGISTERS := $(shell sed -n 's/^export DIVIDER_REGISTERS = //p' $(PROJECT_DIR)/flow/config.mk)
DIVIDER_PHASE_REGISTERS := $(shell sed -n 's/^export DIVIDER_PHASE_REGISTERS = //p' $(PROJECT_DIR)/flow/config.mk)
signoff_spef = $(if $(filter $(PROJECT_DIR)/build/flow,$(FLOW_BUILD)),$(shell test -f $(SIGNOFF_SPEF_DIR)/$(1).spef && \
  ! test $(SIGNED_DEF) -nt $(SIGNOFF_SPEF_DIR)/$(1).spef && echo $(SIGNOFF_SPEF_DIR)/$(1).spef))
SIGNOFF_SLOW_SPEF := $(call signoff_spef,SS)
SIGNOFF_FAST_SPEF := $(call signoff_spef,FF)
CHECK_SLOW_SPEF ?= $(if $(SIGNOFF_SLOW_SPEF),$(SIGNOFF_SLOW_SPEF),$(SIGNED_SPEF))
CHECK_FAST_SPEF ?= $(SIGNOFF_FAST_SPEF)
CHECK_SLOW_LIBS ?= $(SLOW_LIB_FILES)
# The kit holds the RVT SIMPLE fast library twice, under two dates with the
# same content. Reading both warns, so the later name is left out.
CHECK_FAST_LIBS ?= $(filter-out %_250407.lib.gz,$(FAST_LIB_FILES))
CROSSING_REPORT := $(FLOW_BUILD)/crossing_skew_ss.txt
CROSSING_FAST_REPORT := $(FLOW_BUILD)/crossing_skew_ff.txt
CASES := $(PROJECT_DIR)/tests/cases

# clock_session SCRIPT CORNER MODE DEF SDC SPEF REPORT LOG
# A warning fails the session as well, because parasitics of another layout
# are read with warnings only.
clock_session = ( CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_DEF=$(4) CHECK_SDC=$(5) CHECK_SPEF=$(6) CHECK_REPORT=$(7) \
  CHECK_LIBS="$(if $(filter FF,$(2)),$(CHECK_FAST_LIBS),$(CHECK_SLOW_LIBS))" CHECK_LEFS="$(CHECK_LEFS)" \
  CHECK_DIVIDERS="$(DIVIDER_REGISTERS)" CHECK_DIVIDER_PHASE="$(DIVIDER_PHASE_REGISTERS)" \
  $(LAYPNR) -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/$(1) > $(8) 2>&1; \
  status=$$?; echo; grep -vE "^(read |\[INFO|generated-by)" $(8); \
  if grep -q "^\[WARNING" $(8); then echo "FAIL: $(2) $(3): warnings in $(8)"; status=1; fi; exit $$status )

# clock_tree_check DEF FUNC_SDC SHIFT_SDC SLOW_SPEF FAST_SPEF LOG_STEM
clock_tree_check = status=0; \
  $(call clock_session,check_clock_tree.tcl,SS,func,$(1),$(2),$(4),,$(6)_ss_func.log) || status=1; \
  $(call clock_session,check_clock_tree.tcl,FF,func,$(1),$(2),$(5),,$(6)_ff_func.log) || status=1; \
  $(call clock_session,check_clock_tree.tcl,SS,shift,$(1),$(3),$(4),,$(6)_ss_shift.log) || status=1; \
  $(call clock_session,check_clock_tree.tcl,FF,shift,$(1),$(3),$(5),,$(6)_ff_shift.log) || status=1; \
  exit $$status

# crossing_check DEF SDC SLOW_SPEF FAST_SPEF SLOW_REPORT FAST_REPORT LOG_STEM
crossing_check = status=0; \
  $(call clock_session,check_crossing_skew.tcl,SS,func,$(1),$(2),$(3),$(5),$(7)_ss.log) || status=1; \
  $(call clock_session,check_crossing_skew.tcl,FF,func,$(1),$(2),$(4),$(6),$(7)_ff.log) || status=1; \
  exit $$status

# expect_failure LOG EXPECTED
expect_failure = while read -r expected; do \
  grep -qF "$$expected" $(1) || { echo "missed fault: $$expected"; exit 1; }; \
  done < $(2)

.PHONY: check-clock-tree check-crossing-skew check-vt check-clocks
check-clock-tree: $(SIGNED_DEF)
	@mkdir -p $(FLOW_BUILD)
	@$(call clock_tree_check,$(SIGNED_DEF),$(FUNC_SDC),$(SHIFT_SDC),$(CHECK_SLOW_SPEF),$(CHECK_FAST_SPEF),$(FLOW_BUILD)/clock_tree)

check-crossing-skew: $(SIGNED_DEF)
	@mkdir -p $(FLOW_BUILD)
	@$(call crossing_check,$(SIGNED_DEF),$(FUNC_SDC),$(CHECK_SLOW_SPEF),$(CHECK_FAST_SPEF),$(CROSSING_REPORT),$(CROSSING_FAST_REPORT),$(FLOW_BUILD)/crossing_skew)

check-vt: $(SIGNED_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_vt.py --def $(SIGNED_DEF)

check-clocks: check-clock-tree check-crossing-skew check-vt

# Bad cases
# clock_bad fails at the slow corner in functional mode. clock_modes_bad
# passes there, but at the fast corner its cell-delayed branch of clk_core
# speeds up while the wire-delayed one does not, and in shift mode clk_dev's
# bypass input comes late, so both of those fail. A session without
# parasitics, without its mode's clock or without any clock must fail too.
.PHONY: check-clock-tree-bad check-crossing-skew-bad check-vt-bad check-clocks-bad
check-clock-tree-bad:
	mkdir -p $(FLOW_BUILD)
	@! ( $(call clock_session,check_clock_tree.tcl,SS,func,$(CASES)/clock_bad.def,$(CASES)/clock_bad.sdc,$(CASES)/clock_bad.spef,,$(FLOW_BUILD)/clock_tree_bad.log) )
	@$(call expect_failure,$(FLOW_BUILD)/clock_tree_bad.log,$(CASES)/clock_tree_bad.expected)
	@! ( $(call clock_tree_check,$(CASES)/clock_modes_bad.def,$(CASES)/clock_modes_bad_func.sdc,$(CASES)/clock_modes_bad_shift.sdc,$(CASES)/clock_modes_bad_ss.spef,$(CASES)/clock_modes_bad_ff.spef,$(FLOW_BUILD)/clock_tree_modes_bad) ) \
	  > $(FLOW_BUILD)/clock_tree_modes_bad.txt
	cat $(FLOW_BUILD)/clock_tree_modes_bad.txt
	@$(call expect_failure,$(FLOW_BUILD)/clock_tree_modes_bad.txt,$(CASES)/clock_tree_modes_bad.expected)
	@! ( $(call clock_session,check_clock_tree.tcl,FF,func,$(CASES)/clock_modes_bad.def,$(CASES)/clock_modes_bad_func.sdc,,,$(FLOW_BUILD)/clock_tree_no_spef.log) ) \
	  > $(FLOW_BUILD)/clock_tree_missing.txt
	@! ( $(call clock_session,check_clock_tree.tcl,SS,shift,$(CASES)/clock_bad.def,$(CASES)/clock_bad.sdc,$(CASES)/clock_bad.spef,,$(FLOW_BUILD)/clock_tree_no_clock.log) ) \
	  >> $(FLOW_BUILD)/clock_tree_missing.txt
	@! ( $(call clock_session,check_clock_tree.tcl,SS,func,$(CASES)/clock_bad.def,/dev/null,$(CASES)/clock_bad.spef,,$(FLOW_BUILD)/clock_tree_no_sdc.log) ) \
	  >> $(FLOW_BUILD)/clock_tree_missing.txt
	cat $(FLOW_BUILD)/clock_tree_missing.txt
	@$(call expect_failure,$(FLOW_BUILD)/clock_tree_missing.txt,$(CASES)/clock_tree_missing.expected)

check-crossing-skew-bad:
	mkdir -p $(FLOW_BUILD)
	@! ( $(call clock_session,check_crossing_skew.tcl,SS,func,$(CASES)/clock_bad.def,$(CASES)/clock_bad.sdc,$(CASES)/clock_bad.spef,$(FLOW_BUILD)/crossing_skew_bad.txt,$(FLOW_BUILD)/crossing_skew_bad.log) )
	cat $(FLOW_BUILD)/crossing_skew_bad.txt
	@$(call expect_failure,$(FLOW_BUILD)/crossing_skew_bad.log,$(CASES)/crossing_skew_bad.expected)
	@! ( $(call crossing_check,$(CASES)/clock_modes_bad.def,$(CASES)/clock_modes_bad_func.sdc,$(CASES)/clock_modes_bad_ss.spef,$(CASES)/clock_modes_bad_ff.spef,$(FLOW_BUILD)/crossing_skew_modes_bad_ss.txt,$(FLOW_BUILD)/crossing_skew_modes_bad_ff.txt,$(FLOW_BUILD)/crossing_skew_modes_bad) ) \
	  > $(FLOW_BUILD)/crossing_skew_modes_bad.txt
	cat $(FLOW_BUILD)/crossing_skew_modes_bad.txt $(FLOW_BUILD)/crossing_skew_modes_bad_ff.txt
	@$(call expect_failure,$(FLOW_BUILD)/crossing_skew_modes_bad.txt,$(CASES)/crossing_skew_modes_bad.expected)

check-vt-bad:
	mkdir -p $(FLOW_BUILD)
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_vt.py --def $(CASES)/clock_bad.def > $(FLOW_BUILD)/vt_bad.log
	cat $(FLOW_BUILD)/vt_bad.log
	@$(call expect_failure,$(FLOW_BUILD)/vt_bad.log,$(CASES)/vt_bad.expected)

check-clocks-bad: check-clock-tree-bad check-crossing-skew-bad check-vt-bad

# Scan shift and four-state simulations (poppy)
# Both use the kit's RVT cell models, copied at run time under the LVT and
# SLVT names, with timing off. The shift test reads the chains' lengths and
# polarities traced from the netlist itself, and every chain must return its
# input delayed by exactly that length. Each run must also print its PASS line.
SCAN_BUILD := $(PROJECT_DIR)/build/scan
SCAN_NETLIST ?= $(SIGNED_RESULTS)/6_final.v
SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS = //p' $(PROJECT_DIR)/flow/config.mk)
SCAN_TRACE := $(PYTHON) $(PROJECT_DIR)/scripts/scan_chains.py --chains $(SCAN_CHAINS)
CELL_MODELS := $(PYTHON) $(PROJECT_DIR)/scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell

# scan_shift NETLIST HEADER_DIR LOG
scan_shift = $(POPPY) sim -nospecify --threads $(NUM_CORES) --seed $(SIM_SEED) --top scan_shift_tb +incdir+$(2) \
  $(foreach vt,R L SL,$(SCAN_BUILD)/cells_delayed/cells_$(vt).v) $(PROJECT_DIR)/tests/scan/macro_stubs.v \
  $(1) $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv > $(3) 2>&1; \
  status=$$?; grep -v "warning" $(3); test $$status -eq 0 && grep -q "^scan shift: PASS" $(3)

.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: $(SIGNED_DEF)
	mkdir -p $(SCAN_BUILD)
	$(CELL_MODELS) --out $(SCAN_BUILD)/cells_delayed --flop-delay
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --header $(SCAN_BUILD)/scan_chains.svh
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD),$(SCAN_BUILD)/scan_shift.log)

# A copy of the netlist with one chain cut must fail the trace, and the shift
# too when the shift expects the intact netlist's chains.
SCAN_BAD := $(SCAN_BUILD)/bad
check-scan-shift-bad: $(SIGNED_DEF)
	mkdir -p $(SCAN_BAD)
	$(CELL_MODELS) --out $(SCAN_BUILD)/cells_delayed --flop-delay
	sed -f $(CASES)/scan_shift_bad.sed $(SCAN_NETLIST) > $(SCAN_BAD)/netlist.v
	test "$$(diff $(SCAN_NETLIST) $(SCAN_BAD)/netlist.v | grep -c '^>')" -eq 1
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --header $(SCAN_BAD)/scan_chains.svh > $(SCAN_BAD)/intact.txt
	! $(SCAN_TRACE) --netlist $(SCAN_BAD)/netlist.v > $(SCAN_BAD)/trace.log
	cat $(SCAN_BAD)/trace.log
	! ( $(call scan_shift,$(SCAN_BAD)/netlist.v,$(SCAN_BAD),$(SCAN_BAD)/shift.log) )
	cat $(SCAN_BAD)/trace.log $(SCAN_BAD)/shift.log > $(SCAN_BAD)/both.log
	@$(call expect_failure,$(SCAN_BAD)/both.log,$(CASES)/scan_shift_bad.expected)

# Four-state start of the RTL from all X. The kit's memory model ORs the
# write data into the old word, so its copy is corrected to write the word.
FOUR_STATE_BUILD := $(SCAN_BUILD)/four_state
FOUR_STATE_RTL = $(RTL_FILES) $(wildcard $(PROJECT_DIR)/rtl/models/*.sv) $(FOUR_STATE_BUILD)/fakeram_256x64.v \
  $(foreach vt,R L SL,$(FOUR_STATE_BUILD)/cells/cells_$(vt).v)

# four_state SEQUENCE LOG
four_state = $(POPPY) sim --threads $(NUM_CORES) --seed $(SIM_SEED) --timescale 1ns/1ps --top four_state_tb \
  $(FOUR_STATE_RTL) $(PROJECT_DIR)/tests/four_state/four_state_tb.sv +sequence=$(1) > $(2) 2>&1; \
  status=$$?; grep -vE "warning" $(2); test $$status -eq 0 && grep -q "^four-state: PASS" $(2)

.PHONY: check-four-state check-four-state-bad four-state-models
four-state-models:
	mkdir -p $(FOUR_STATE_BUILD)
	$(CELL_MODELS) --out $(FOUR_STATE_BUILD)/cells
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(PLATFORM_DIR)/verilog/fakeram_256x64.v > $(FOUR_STATE_BUILD)/fakeram_256x64.v
	grep -q "mem\[addr_in\] <= wd_in;" $(FOUR_STATE_BUILD)/fakeram_256x64.v

check-four-state: four-state-models
	@$(call four_state,$(PROJECT_DIR)/tests/four_state/power_on.seq,$(FOUR_STATE_BUILD)/four_state.log)

# All three resets asserted at time 0 leave the dividers unknown.
check-four-state-bad: four-state-models
	! ( $(call four_state,$(CASES)/four_state_bad.seq,$(FOUR_STATE_BUILD)/four_state_bad.log) )
	@$(call expect_failure,$(FOUR_STATE_BUILD)/four_state_bad.log,$(CASES)/four_state_bad.expected)

# CI flow part
# The four tools must be on the path; a missing one fails, never skips.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

.PHONY: ci-flow
ci-flow: tools-check flow-check check-floorplan check-floorplan-bad eqcheck early


include $(PROJECT_DIR)/tools/views.mk

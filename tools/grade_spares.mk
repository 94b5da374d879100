# Release 2.2, spare cells in the base layers of the 1.2 GHz grade: release
# 2.1's synthesis, a new layout with spare groups, checks, views and CI in
# build/fast_spares (gatesyn, laypnr, poppy, eqcheck). Included by the
# project Makefile after grade_lp.mk. The grade's targets run again by a
# recursive make with this release's folder, settings and sign-off
# configuration on its command line, as release 2.1's do.

SP_BUILD := $(PROJECT_DIR)/build/fast_spares
SP_CONFIG := $(PROJECT_DIR)/flow/config_fast_spares.mk
SP_SIGNOFF_CONFIG := signoff/holbeach_atc_fast_spares.toml
SP_SIGNOFF_OUT := build/signoff/holbeach_atc_fast_spares
SP_FLOW_SDC := $(SP_BUILD)/holbeach_atc_fast_flow.sdc
SP_DESIGN := $(SP_BUILD)/design.json
SP_SYNTH_DIR := $(SP_BUILD)/flow/synth
SP_SYNTH_NETLIST := $(SP_SYNTH_DIR)/$(DESIGN).v
SP_RESULTS := $(SP_BUILD)/flow/results/asap7/$(DESIGN)/eco
SP_DEF := $(SP_RESULTS)/6_final.def
SP_ODB := $(SP_RESULTS)/6_final.odb
SP_FUNC_SDC := $(GRADE_FUNC_SDC)

# Spare plan, read by the layout settings too
include $(PROJECT_DIR)/flow/spare_plan.mk

# Hooks that the settings name: release 2.1's and the spare groups
SP_HOOKS := $(PROJECT_DIR)/flow/config_fast_lp.mk $(PROJECT_DIR)/flow/spare_plan.mk $(LP_HOOKS) \
  $(addprefix $(PROJECT_DIR)/flow/scripts/,unloaded_ties.tcl spares.tcl post_global_place_spares.tcl \
  post_global_route_spares.tcl hold_buffers_spares.tcl eco_repair_spares.tcl eco_macro_leaves.tcl \
  eco_gate_drive.tcl eco_func_spares.tcl) $(PROJECT_DIR)/tools/repair_settings.tcl

SP_GRADE_VARS = NUM_CORES=$(GRADE_THREADS) FLOW_BUILD=$(SP_BUILD)/flow FLOW_CONFIG=$(SP_CONFIG) \
  FLOW_EXTRA_HOOKS="$(SP_CONFIG) $(SP_HOOKS)" RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(GRADE_FUNC_SDC) \
  SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_SDC=$(SP_FLOW_SDC) ECO_MODE_SDC=$(GRADE_SHIFT_SDC) \
  SYNTH_LIB_FILES="$(GRADE_SYNTH_LIB_FILES)" -o $(SP_SYNTH_NETLIST)
# Release 2.3's func-mode ECO round and its margins (flow/config_fast_spares.mk)
SP_GRADE_VARS += ECO_FUNC_SDC=$(SP_FLOW_SDC) ECO_FUNC_SETUP_MARGIN=30 ECO_FUNC_HOLD_MARGIN=5 \
  ECO_FUNC_PRE_REPAIR_TCL=$(PROJECT_DIR)/flow/scripts/eco_func_spares.tcl ECO_MODE_HOLD_MARGIN=5
# Release 2.3's repair settings of the router (tools/repair_settings.tcl), read
# at global placement, after the tree, at global route and in the ECO rounds
SP_REPAIR_SETTINGS := $(PROJECT_DIR)/tools/repair_settings.tcl
REPAIR_HOLD_PADDING ?= 0
REPAIR_SPEND_SLACK ?= 0
# Release 2.4's ECO rounds repair setup by few cells
REPAIR_ECO_FEW_CELLS ?= 1
SP_GRADE_VARS += REPAIR_SETTINGS_TCL=$(SP_REPAIR_SETTINGS) PRE_GLOBAL_PLACE_TCL=$(SP_REPAIR_SETTINGS) \
  REPAIR_HOLD_PADDING=$(REPAIR_HOLD_PADDING) REPAIR_SPEND_SLACK=$(REPAIR_SPEND_SLACK) \
  REPAIR_ECO_FEW_CELLS=$(REPAIR_ECO_FEW_CELLS)
SP_OVERRIDES = GRADE_FLOORPLAN_CASE=floorplan_fast_spares_bad GRADE_BUILD=$(SP_BUILD) GRADE_CONFIG=$(SP_CONFIG) GRADE_SIGNOFF_CONFIG=$(SP_SIGNOFF_CONFIG) \
  GRADE_SIGNOFF_OUT=$(SP_SIGNOFF_OUT) GRADE_VARS='$(SP_GRADE_VARS)' -o grade-synth
SP_MAKE = $(MAKE) --no-print-directory $(SP_OVERRIDES)

.PHONY: sp-design sp-base-design sp-synth sp-place sp-check sp-flow sp-eqcheck sp-early
sp-design: $(SP_DESIGN)

$(SP_DESIGN): $(ECO_STAMP) $(PROJECT_DIR)/scripts/grade_design.py
	mkdir -p $(SP_BUILD)
	$(PYTHON) $(PROJECT_DIR)/scripts/grade_design.py --design $(ECO_SRC)/design.json --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_fast_spares.mk --sdc constraints/holbeach_atc_fast_func.sdc > $@.tmp && mv $@.tmp $@

# The same sources at the specification's 941 ps, for the sign-off of this
# layout at the specification's own targets (signoff/holbeach_atc.toml)
SP_BASE_DESIGN := $(SP_BUILD)/design_base.json
SP_BASE_PERIOD_NS := 0.941

sp-base-design: $(SP_BASE_DESIGN)

$(SP_BASE_DESIGN): $(ECO_STAMP) $(PROJECT_DIR)/scripts/grade_design.py
	mkdir -p $(SP_BUILD)
	$(PYTHON) $(PROJECT_DIR)/scripts/grade_design.py --design $(ECO_SRC)/design.json --period-ns $(SP_BASE_PERIOD_NS) \
	  --flow-config flow/config_fast_spares.mk --sdc constraints/holbeach_atc_func.sdc > $@.tmp && mv $@.tmp $@

$(SP_FLOW_SDC): $(GRADE_FUNC_SDC) $(PROJECT_DIR)/constraints/holbeach_atc_fast_flow.sdc
	mkdir -p $(SP_BUILD)
	cat $^ > $@

# Release 2.1's synthesis, gated clocks and all, into this release's folder
sp-synth: $(SP_SYNTH_NETLIST) $(SP_FLOW_SDC)

$(SP_SYNTH_NETLIST): $(ECO_STAMP) $(GRADE_FUNC_SDC) $(PROJECT_DIR)/tools/synth_lp.tcl
	mkdir -p $(SP_SYNTH_DIR)
	SYNTH_DIR=$(SP_SYNTH_DIR) NUM_CORES=$(GRADE_THREADS) DESIGN_NAME=$(DESIGN) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LIB_FILES="$(GRADE_SYNTH_LIB_FILES)" SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(LP_SYNTH_DONT_USE)" SYNTH_RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
	SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(LP_CLOCK_GATE_MIN_BITS) \
	$(GATESYN) $(PROJECT_DIR)/tools/synth_lp.tcl > $(SP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|SEQ-011|PROOF-001" $(SP_SYNTH_DIR)/synth.log

sp-place: sp-synth
	+$(SP_MAKE) grade-place
sp-check: sp-synth
	+$(SP_MAKE) grade-check
sp-flow: sp-synth
	+$(SP_MAKE) grade-flow
sp-eqcheck: sp-synth
	+$(SP_MAKE) grade-eqcheck
sp-early: sp-design sp-check
	signoff run $(SP_SIGNOFF_CONFIG) --early $(SP_BUILD)/flow/placed.def --out $(SP_SIGNOFF_OUT).early

# Slack that one spare gate and its wire cost, by grid pitch, on release
# 2.1's routed layout with its sign-off SS extraction (runs record r51).
# Four slices run side by side on one thread each, then the summary.
SP_DELAY_DIR := $(SP_BUILD)/spare_delay
SP_DELAY_SPEF := $(PROJECT_DIR)/$(LP_SIGNOFF_OUT)/parasitics/SS.spef

.PHONY: sp-spare-delay
sp-spare-delay:
	mkdir -p $(SP_DELAY_DIR)
	test -f $(LP_DEF) && test -f $(SP_DELAY_SPEF)
	export SPARE_LIBS="$(SLOW_LIB_FILES)" SPARE_ODB=$(patsubst %.def,%.odb,$(LP_DEF)) SPARE_SDC=$(SP_FUNC_SDC) \
	  SPARE_SPEF=$(SP_DELAY_SPEF) SPARE_DIR=$(SP_DELAY_DIR) PLATFORM_DIR=$(PLATFORM_DIR); \
	for slice in 0 1 2 3; do \
	  SPARE_SLICE="$$slice 4" $(LAYPNR) -exit $(PROJECT_DIR)/scripts/spare_delay.tcl > $(SP_DELAY_DIR)/slice_$$slice.log 2>&1 & \
	done; wait; \
	SPARE_SLICE=summary $(LAYPNR) -exit $(PROJECT_DIR)/scripts/spare_delay.tcl > $(SP_DELAY_DIR)/summary.log; \
	  status=$$?; cat $(SP_DELAY_DIR)/summary.log; exit $$status

# Metal-only trial round on the routed base
# The edit list is written by scripts/spare_trial_edits.tcl from the base's
# final database and the flow's extraction (sp-trial-edits), and committed.
# The round runs the metal-only ECO stage on a copy of the base, and its
# whole sign-off keeps base_layers against the base's final DEF.
SP_TRIAL_EDITS := $(PROJECT_DIR)/eco/release_2_2_trial.edits
SP_TRIAL_OUT := $(SP_BUILD)/trial
SP_TRIAL_CONFIG := signoff/holbeach_atc_fast_spares_trial.toml
SP_TRIAL_SIGNOFF_OUT := build/signoff/holbeach_atc_fast_spares_trial
SP_TRIAL_REACH := $(SPARE_PITCH)
SP_TRIAL_SLACK := 120 400

.PHONY: sp-trial-edits sp-trial signoff-fast-spares-trial sp-trial-checks sp-layout-check
sp-trial-edits: sp-flow
	mkdir -p $(SP_BUILD)
	TRIAL_LIBS="$(SLOW_LIB_FILES)" TRIAL_ODB=$(SP_ODB) TRIAL_SDC=$(SP_FUNC_SDC) TRIAL_SPEF=$(SP_RESULTS)/6_final.spef \
	TRIAL_REACH=$(SP_TRIAL_REACH) TRIAL_MIN_SLACK=$(word 1,$(SP_TRIAL_SLACK)) TRIAL_MAX_SLACK=$(word 2,$(SP_TRIAL_SLACK)) \
	  $(LAYPNR) -threads $(GRADE_THREADS) -exit $(PROJECT_DIR)/scripts/spare_trial_edits.tcl > $(SP_BUILD)/trial_edits.log 2>&1 || \
	  { tail -5 $(SP_BUILD)/trial_edits.log; exit 1; }
	sed -n '/^# Generated/,$$p' $(SP_BUILD)/trial_edits.log > $(SP_TRIAL_EDITS)
	cat $(SP_TRIAL_EDITS)

sp-trial: sp-flow
	+$(MAKE) --no-print-directory metal-eco METAL_ECO_START=$(SP_ODB) METAL_ECO_SDC=$(SP_RESULTS)/6_1_fill.sdc \
	  METAL_ECO_EDITS=$(SP_TRIAL_EDITS) METAL_ECO_OUT=$(SP_TRIAL_OUT) METAL_ECO_THREADS=$(GRADE_THREADS) \
	  METAL_ECO_CONFIG=$(SP_CONFIG) -o sp-flow

# The trial's whole sign-off, then its timing, scan and clock checks: the
# clock trees and crossing arrivals on the trial's own extraction, and the
# scan trace and shift through its netlist
SP_TRIAL_CHECK_VARS = GRADE_DEF=$(SP_TRIAL_OUT)/6_final.def GRADE_CHECK_DIR=$(SP_TRIAL_OUT)/checks \
  GRADE_SPEF_DIR=$(PROJECT_DIR)/$(SP_TRIAL_SIGNOFF_OUT)/parasitics
signoff-fast-spares-trial: sp-trial sp-design
	signoff run $(SP_TRIAL_CONFIG) -j 8 $(SIGNOFF_FLAGS) -D layout=build/fast_spares/trial --out $(SP_TRIAL_SIGNOFF_OUT); \
	status=$$?; $(MAKE) --no-print-directory sp-trial-checks -o sp-trial || status=1; exit $$status

# Slack at the rewired nets' loads, before (the base with its sign-off
# extraction) and after (the trial with its own), at SS and FF in func mode
.PHONY: sp-trial-slack
sp-trial-slack: sp-trial
	@for corner in SS FF; do \
	  libs='$(SLOW_LIB_FILES)'; [ $$corner = FF ] && libs='$(FAST_LIB_FILES)'; \
	  for layout in base trial; do \
	    if [ $$layout = base ]; then odb=$(SP_ODB); spef=$(PROJECT_DIR)/$(SP_SIGNOFF_OUT)/parasitics/$$corner.spef; \
	    else odb=$(SP_TRIAL_OUT)/6_final.odb; spef=$(PROJECT_DIR)/$(SP_TRIAL_SIGNOFF_OUT)/parasitics/$$corner.spef; fi; \
	    echo "== $$layout"; \
	    TRIAL_LIBS="$$libs" TRIAL_ODB=$$odb TRIAL_SDC=$(SP_FUNC_SDC) TRIAL_SPEF=$$spef TRIAL_EDITS=$(SP_TRIAL_EDITS) \
	    TRIAL_CORNER=$$corner $(LAYPNR) -threads $(GRADE_THREADS) -exit $(PROJECT_DIR)/scripts/trial_slack.tcl \
	      > $(SP_TRIAL_OUT)/slack_$${layout}_$$corner.log 2>&1 || { tail -5 $(SP_TRIAL_OUT)/slack_$${layout}_$$corner.log; exit 1; }; \
	    grep "^trial slack" $(SP_TRIAL_OUT)/slack_$${layout}_$$corner.log; \
	  done; \
	done

sp-trial-checks: sp-trial
	@status=0; \
	if $(MAKE) --no-print-directory sp-trial-slack -o sp-trial; then echo "PASS  trial slack report"; \
	else echo "FAIL  trial slack report"; status=1; fi; \
	for check in check-clock-tree check-crossing-skew check-scan-shift; do \
	  if $(SP_MAKE) $(SP_TRIAL_CHECK_VARS) sp-layout-check CHECK=$$check; then echo "PASS  trial $$check"; \
	  else echo "FAIL  trial $$check"; status=1; fi; \
	done; exit $$status

# One final-layout check, run inside the recursive make so that the grade's
# layout variables name the layout given on its command line
sp-layout-check:
	+$(MAKE) --no-print-directory $(CHECK) $(GRADE_LAYOUT_VARS)

# Spare inventory and its checks
include $(PROJECT_DIR)/tools/spares_checks.mk

# Whole sign-off of release 2.2, then its own checks
# Release 2.1's fourteen own checks on this layout, the spare inventory
# against the plan with the cell area outside it, their bad cases and the
# metal-only ECO stage's bad edit lists. Keys in
# tb/pending start with sp-.
SP_OWN_CHECKS := sp-check-vt lp-check-vt-bad sp-check-spares sp-check-spares-bad sp-metal-eco-bad

# The metal-only ECO stage's bad edit lists, on this release's base
.PHONY: sp-metal-eco-bad
sp-metal-eco-bad: sp-flow
	+$(MAKE) --no-print-directory metal-eco-bad METAL_ECO_START=$(SP_ODB) METAL_ECO_SDC=$(SP_RESULTS)/6_1_fill.sdc \
	  METAL_ECO_OUT=$(SP_BUILD)/metal_eco METAL_ECO_THREADS=$(GRADE_THREADS) METAL_ECO_CONFIG=$(SP_CONFIG)

.PHONY: signoff-fast-spares sp-own-checks sp-check-vt
signoff-fast-spares: sp-flow sp-design $(SIGNED_DEF)
	signoff run $(SP_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SP_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory sp-own-checks -o sp-flow -o $(SIGNED_DEF) || status=1; exit $$status

sp-own-checks: sp-flow $(SIGNED_DEF)
	@status=0; \
	if $(SP_MAKE) fast-own-checks -o grade-flow -o $(SIGNED_DEF); then :; else status=1; fi; \
	for check in $(SP_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check -o sp-flow; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " tb/pending; then echo "OPEN  $$check"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

# Release 2.3's SLVT goal (signoff/holbeach_atc_fast_spares.toml says why)
SP_SLVT_SHARE := 0.20

sp-check-vt: sp-flow
	$(PYTHON) $(PROJECT_DIR)/scripts/check_vt.py --def $(SP_DEF) --max-share $(SP_SLVT_SHARE)

# Hand-off views of release 2.3: release 2.1's set and the spare inventory
# Their abstract and pin order are compared with release 1.0's. Since the
# repairs, this checkout's release 1.0 flow lays out release 2.3's RTL, on
# another outline, so release 1.0's layout is built from tag v2.2 (whose
# release 1.0 flow gives run r22's final DEF) in a worktree under build/,
# with its own make and no flags of this one. SIGNED_RESULTS names it for
# the comparison; the views' own make names release 2.3's layout again.
SP_REFERENCE_TAG := v2.2
SP_REFERENCE_TREE := $(PROJECT_DIR)/build/release_1_0_at_$(SP_REFERENCE_TAG)
SP_REFERENCE_RESULTS := $(SP_REFERENCE_TREE)/build/flow/results/asap7/$(DESIGN)/eco
SP_REFERENCE_DEF := $(SP_REFERENCE_RESULTS)/6_final.def

$(SP_REFERENCE_DEF):
	rm -rf $(SP_REFERENCE_TREE) && git -C $(PROJECT_DIR) worktree prune
	git -C $(PROJECT_DIR) worktree add --detach $(SP_REFERENCE_TREE) $(SP_REFERENCE_TAG)
	cd $(SP_REFERENCE_TREE) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make flow-eco NUM_CORES=$(GRADE_THREADS) \
	  > $(PROJECT_DIR)/build/release_1_0_at_$(SP_REFERENCE_TAG).log 2>&1 || { tail -20 $(PROJECT_DIR)/build/release_1_0_at_$(SP_REFERENCE_TAG).log; exit 1; }

.PHONY: views-fast-spares
views-fast-spares: sp-flow sp-inventory $(SP_REFERENCE_DEF)
	+$(SP_MAKE) views-fast -o grade-flow -o $(SP_REFERENCE_DEF) GRADE_SIGNOFF_CONFIG=signoff/holbeach_atc_fast.toml \
	  SIGNED_RESULTS=$(SP_REFERENCE_RESULTS)
	cp $(SP_BUILD)/spare_inventory.csv $(SP_BUILD)/views/$(DESIGN)_spares.csv
	@echo "abstract and pin order: release 2.3's equal release 1.0's, built at $(SP_REFERENCE_TAG)"

# What CI adds for release 2.2
# Its lock, design and bench at 833 ps, the floorplan bad cases, the flow
# through global placement with the placed checks, the proof of the placed
# netlist and the early sign-off. It stands in for release 2.1's part
# (ci-fast-lp), which runs the same bench and checks on release 2.1's layout
# and stays a target of its own.
SP_BENCH_OUT := build/signoff/fast_spares_bench

.PHONY: ci-fast-spares sp-bench sp-floorplan-bad sp-ci-placed
sp-bench: sp-design
	signoff run $(SP_SIGNOFF_CONFIG) --only lock,design,bench --out $(SP_BENCH_OUT)

sp-floorplan-bad:
	+$(SP_MAKE) grade-floorplan-bad

# The placed netlist's equivalence counts as open, not failed, only where
# tb/pending lists sp-eqcheck; the part then prints OPEN and goes on.
sp-ci-placed: sp-check sp-design
	@status=0; \
	if $(MAKE) --no-print-directory sp-eqcheck; then echo "PASS  sp-eqcheck"; \
	elif grep -q "^sp-eqcheck " tb/pending; then echo "OPEN  sp-eqcheck"; \
	else echo "FAIL  sp-eqcheck"; status=1; fi; \
	$(MAKE) --no-print-directory sp-early || status=1; exit $$status

ci-fast-spares: sp-bench sp-floorplan-bad sp-ci-placed

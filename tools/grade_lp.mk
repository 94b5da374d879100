# Release 2.1, power recovery of the 1.2 GHz grade: synthesis with clock
# gating, layout, checks, views and CI in build/fast_lp (gatesyn, laypnr,
# poppy, eqcheck). Included by the project Makefile after grade.mk. The
# grade's targets of grade.mk and grade_checks.mk run again by a recursive
# make with this release's folder, settings and sign-off configuration given
# on its command line. Release 2.0's own files are not touched.

LP_BUILD := $(PROJECT_DIR)/build/fast_lp
LP_CONFIG := $(PROJECT_DIR)/flow/config_fast_lp.mk
LP_SIGNOFF_CONFIG := signoff/holbeach_atc_fast_lp.toml
LP_SIGNOFF_OUT := build/signoff/holbeach_atc_fast_lp
LP_FLOW_SDC := $(LP_BUILD)/holbeach_atc_fast_flow.sdc
LP_DESIGN := $(LP_BUILD)/design.json
LP_SYNTH_DIR := $(LP_BUILD)/flow/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_DEF := $(LP_BUILD)/flow/results/asap7/$(DESIGN)/eco/6_final.def

# Layout hooks that the settings file names, release 2.0's and this release's
LP_HOOKS := $(PROJECT_DIR)/flow/config_fast.mk \
  $(addprefix $(PROJECT_DIR)/flow/scripts/,floorplan_fixed.tcl pdn_fast.tcl pre_global_route_fast.tcl \
  post_global_route_fast.tcl eco_fast_repair.tcl post_floorplan_lp.tcl \
  post_global_route_lp.tcl held_ports_lp.tcl slvt_by_slack_lp.tcl eco_repair_lp.tcl \
  post_cts_lp.tcl)

# The SLVT share goal, release 2.0's share in r37
LP_SLVT_SHARE := 0.179

# Synthesis with clock gating
# Release 2.0's synthesis, with the kit's clock gate freed and enables of four
# bits and more gated. Its test enable is joined to scan_en after the
# floorplan (post_floorplan_lp.tcl).
LP_CLOCK_GATE := ICGx1_ASAP7_75t_L
LP_CLOCK_GATE_MIN_BITS := 4
LP_SYNTH_DONT_USE := $(filter-out ICG*,$(SYNTH_DONT_USE))

# What the recursive make gets: grade.mk's variables for this release, and
# -o, so that flow.mk never makes the gated netlist again by release 2.0's
# synthesis
LP_GRADE_VARS = NUM_CORES=$(GRADE_THREADS) FLOW_BUILD=$(LP_BUILD)/flow FLOW_CONFIG=$(LP_CONFIG) \
  FLOW_EXTRA_HOOKS="$(LP_CONFIG) $(LP_HOOKS)" RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(GRADE_FUNC_SDC) \
  SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_SDC=$(LP_FLOW_SDC) ECO_MODE_SDC=$(GRADE_SHIFT_SDC) \
  SYNTH_LIB_FILES="$(GRADE_SYNTH_LIB_FILES)" -o $(LP_SYNTH_NETLIST)
LP_OVERRIDES = GRADE_BUILD=$(LP_BUILD) GRADE_CONFIG=$(LP_CONFIG) GRADE_SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) \
  GRADE_SIGNOFF_OUT=$(LP_SIGNOFF_OUT) GRADE_VARS='$(LP_GRADE_VARS)' -o grade-synth
LP_MAKE = $(MAKE) --no-print-directory $(LP_OVERRIDES)

.PHONY: lp-design lp-synth lp-place lp-check lp-flow lp-eqcheck lp-early
lp-design: $(LP_DESIGN)

$(LP_DESIGN): $(ECO_STAMP) $(PROJECT_DIR)/scripts/grade_design.py
	mkdir -p $(LP_BUILD)
	$(PYTHON) $(PROJECT_DIR)/scripts/grade_design.py --design $(ECO_SRC)/design.json --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_fast_lp.mk --sdc constraints/holbeach_atc_fast_func.sdc > $@.tmp && mv $@.tmp $@

$(LP_FLOW_SDC): $(GRADE_FUNC_SDC) $(PROJECT_DIR)/constraints/holbeach_atc_fast_flow.sdc
	mkdir -p $(LP_BUILD)
	cat $^ > $@

lp-synth: $(LP_SYNTH_NETLIST) $(LP_FLOW_SDC)

$(LP_SYNTH_NETLIST): $(ECO_STAMP) $(GRADE_FUNC_SDC) $(PROJECT_DIR)/tools/synth_lp.tcl
	mkdir -p $(LP_SYNTH_DIR)
	SYNTH_DIR=$(LP_SYNTH_DIR) NUM_CORES=$(GRADE_THREADS) DESIGN_NAME=$(DESIGN) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LIB_FILES="$(GRADE_SYNTH_LIB_FILES)" SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(LP_SYNTH_DONT_USE)" SYNTH_RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
	SYNTH_CLOCK_GATE=$(LP_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(LP_CLOCK_GATE_MIN_BITS) \
	$(GATESYN) $(PROJECT_DIR)/tools/synth_lp.tcl > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|SEQ-011|PROOF-001" $(LP_SYNTH_DIR)/synth.log

lp-place: lp-synth
	+$(LP_MAKE) grade-place
lp-check: lp-synth
	+$(LP_MAKE) grade-check
lp-flow: lp-synth
	+$(LP_MAKE) grade-flow
lp-eqcheck: lp-synth
	+$(LP_MAKE) grade-eqcheck
lp-early: lp-design lp-check
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_BUILD)/flow/placed.def --out $(LP_SIGNOFF_OUT).early

# Whole sign-off of release 2.1, then its own checks
# Release 2.0's twelve own checks on this layout, the SLVT share held to
# release 2.0's, and its bad case. Keys in tb/pending start with lp-.
.PHONY: signoff-fast-lp lp-own-checks lp-check-vt lp-check-vt-bad
signoff-fast-lp: lp-flow lp-design $(SIGNED_DEF)
	signoff run $(LP_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory lp-own-checks -o lp-flow -o $(SIGNED_DEF) || status=1; exit $$status

lp-own-checks: lp-flow $(SIGNED_DEF)
	@status=0; \
	if $(LP_MAKE) fast-own-checks -o grade-flow -o $(SIGNED_DEF); then :; else status=1; fi; \
	for check in lp-check-vt lp-check-vt-bad; do \
	  if $(MAKE) --no-print-directory $$check -o lp-flow; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " tb/pending; then echo "OPEN  $$check"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

lp-check-vt: lp-flow
	$(PYTHON) $(PROJECT_DIR)/scripts/check_vt.py --def $(LP_DEF) --max-share $(LP_SLVT_SHARE)

# A layout whose SLVT share lies between the goal and the specification's
# 35% must fail the goal
lp-check-vt-bad:
	mkdir -p $(LP_BUILD)
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_vt.py --def $(CASES)/vt_lp_bad.def --max-share $(LP_SLVT_SHARE) \
	  > $(LP_BUILD)/vt_bad.log
	cat $(LP_BUILD)/vt_bad.log
	$(PYTHON) $(PROJECT_DIR)/scripts/check_vt.py --def $(CASES)/vt_lp_bad.def > $(LP_BUILD)/vt_bad_spec.log
	@$(call expect_failure,$(LP_BUILD)/vt_bad.log,$(CASES)/vt_lp_bad.expected)

# Hand-off views of release 2.1
# The views read the memories' power limits from the locked limits file,
# which release 2.1 shares with release 2.0.
.PHONY: views-fast-lp
views-fast-lp: $(SIGNED_DEF)
	+$(LP_MAKE) views-fast -o grade-flow GRADE_SIGNOFF_CONFIG=signoff/holbeach_atc_fast.toml
	@echo "abstract and pin order: release 2.1's equal release 1.0's"

# What CI adds for release 2.1
# Its lock, design and bench at 833 ps, the floorplan bad cases, the flow
# through global placement with the placed checks, the proof of the placed
# netlist and the early sign-off. It stands in for release 2.0's part
# (ci-fast), which runs the same bench and checks on release 2.0's layout
# and stays a target of its own.
LP_BENCH_OUT := build/signoff/fast_lp_bench

.PHONY: ci-fast-lp lp-bench lp-floorplan-bad lp-ci-placed
lp-bench: lp-design
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(LP_BENCH_OUT)

lp-floorplan-bad:
	+$(LP_MAKE) grade-floorplan-bad

.NOTPARALLEL: lp-ci-placed
lp-ci-placed: lp-check lp-eqcheck lp-early

ci-fast-lp: lp-bench lp-floorplan-bad lp-ci-placed

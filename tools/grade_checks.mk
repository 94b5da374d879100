# Release 2.0 sign-off, hand-off views and CI (laypnr, poppy, eqcheck)
# Included at the end of grade.mk. The own checks are those of flow.mk and
# eco.mk, run by a recursive make on the grade's final layout, constraints and
# sign-off extraction. Their keys in tb/pending start with fast-.

# Final layout and where the checks write
# GRADE_CHECK_DIR holds the reports, logs and views of the checks, apart from
# the flow's own folder.
GRADE_LAYOUT = $(patsubst %/6_final.def,%,$(GRADE_DEF))
GRADE_CHECK_DIR ?= $(GRADE_BUILD)
GRADE_CROSSING_REPORTS = $(GRADE_CHECK_DIR)/crossing_skew_ss.txt $(GRADE_CHECK_DIR)/crossing_skew_ff.txt

# Variables of the final-layout checks
# flow.mk's own choice of extraction serves build/flow only, so the grade's
# sign-off extraction is named here. Parasitics of another layout are read
# with warnings, which fail the clock sessions. -o keeps the recursive make,
# which knows the layout only through release 1.0's rules, from building it
# again.
GRADE_LAYOUT_VARS = -o $(GRADE_DEF) FLOW_BUILD=$(GRADE_CHECK_DIR)/checks SIGNED_RESULTS=$(GRADE_LAYOUT) \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
  CHECK_SLOW_SPEF=$(GRADE_SPEF_DIR)/SS.spef CHECK_FAST_SPEF=$(GRADE_SPEF_DIR)/FF.spef \
  CROSSING_REPORT=$(word 1,$(GRADE_CROSSING_REPORTS)) CROSSING_FAST_REPORT=$(word 2,$(GRADE_CROSSING_REPORTS)) \
  SCAN_BUILD=$(GRADE_CHECK_DIR)/scan

# Whole sign-off of the grade, then its own checks
# The layout checks read the final layout; check-floorplan reads the placed
# DEF with the grade's settings, which hold utilization to at most 56%; the
# rest are targets of this file. Release 1.0's final layout is made first for
# the equivalence bad case, and the checks then take both layouts as made.
GRADE_LAYOUT_CHECKS := check-clock-tree check-crossing-skew check-vt check-scan-shift check-four-state-netlist \
  check-scan-shift-bad check-four-state-netlist-bad check-clocks-bad
GRADE_PLACED_CHECKS := check-floorplan
GRADE_OTHER_CHECKS := grade-floorplan-bad grade-final-eqcheck grade-final-eqcheck-bad
GRADE_OTHER_VARS = -o grade-flow -o $(SIGNED_DEF)

.PHONY: signoff-fast fast-own-checks
signoff-fast: grade-flow grade-design $(SIGNED_DEF)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory fast-own-checks -o grade-flow -o $(SIGNED_DEF) || status=1; exit $$status

# The own checks alone, on the grade's layout and its sign-off extraction
fast-own-checks: grade-flow $(SIGNED_DEF)
	@status=0; \
	for entry in $(addsuffix :layout,$(GRADE_LAYOUT_CHECKS)) $(addsuffix :placed,$(GRADE_PLACED_CHECKS)) \
	  $(addsuffix :other,$(GRADE_OTHER_CHECKS)); do \
	  check=$${entry%:*}; \
	  case $${entry#*:} in layout) vars='$(GRADE_LAYOUT_VARS)';; placed) vars='$(GRADE_VARS)';; *) vars='$(GRADE_OTHER_VARS)';; esac; \
	  if eval $(MAKE) --no-print-directory $$check $$vars; then echo "PASS  $$check"; \
	  elif grep -q "^fast-$$check " tb/pending; then echo "OPEN  $$check"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

# Floorplan bad cases
# Release 1.0's bad placement must still fail on each of its faults under the
# grade's settings. A copy with its rows cut to a small core must fail on the
# grade's ceiling (floorplan_fast_bad for 56%; release 2.3 passes its own
# case for 60%).
GRADE_FLOORPLAN_CASE ?= floorplan_fast_bad
GRADE_FLOORPLAN_BAD = $(GRADE_CHECK_DIR)/checks/$(GRADE_FLOORPLAN_CASE)

.PHONY: grade-floorplan-bad
grade-floorplan-bad: FLOW_CONFIG = $(GRADE_CONFIG)
grade-floorplan-bad:
	+$(MAKE) --no-print-directory check-floorplan-bad FLOW_CONFIG=$(GRADE_CONFIG) FLOW_BUILD=$(GRADE_CHECK_DIR)/checks
	sed -f $(CASES)/$(GRADE_FLOORPLAN_CASE).sed $(CASES)/floorplan_bad.def > $(GRADE_FLOORPLAN_BAD).def
	! $(FLOORPLAN_CHECK) --def $(GRADE_FLOORPLAN_BAD).def > $(GRADE_FLOORPLAN_BAD).txt
	cat $(GRADE_FLOORPLAN_BAD).txt
	@$(call expect_failure,$(GRADE_FLOORPLAN_BAD).txt,$(CASES)/$(GRADE_FLOORPLAN_CASE).expected)

# Equivalence of the grade's final netlist with the patched RTL
# flow.mk's proof, with the grade's synthesis hints. Release 1.0's final
# database against the same RTL must fail, on the response bits.
GRADE_EQ_MAKE = $(GRADE_MAKE) eqcheck -o $(GRADE_PLACED_DEF)

.PHONY: grade-final-eqcheck grade-final-eqcheck-bad
grade-final-eqcheck: grade-flow
	+$(GRADE_EQ_MAKE) PLACED_ODB=$(GRADE_LAYOUT)/6_final.odb EQ_DIR=$(GRADE_CHECK_DIR)/eqcheck

grade-final-eqcheck-bad: grade-flow $(SIGNED_DEF)
	mkdir -p $(GRADE_CHECK_DIR)
	! $(GRADE_EQ_MAKE) PLACED_ODB=$(SIGNED_RESULTS)/6_final.odb EQ_DIR=$(GRADE_CHECK_DIR)/eqcheck_bad \
	  > $(GRADE_CHECK_DIR)/eqcheck_bad.log 2>&1
	grep -E "Verdict: NOT-EQUIVALENT" $(GRADE_CHECK_DIR)/eqcheck_bad/eqcheck.log
	grep -F "Found difference for PO: axil_bresp[1]" $(GRADE_CHECK_DIR)/eqcheck_bad/eqcheck.log

# Hand-off views of the grade
# Release 1.0's set of views and read-backs, on the grade's layout and its
# own sign-off outputs. The abstract and pin order must equal release 1.0's,
# made again from release 1.0's final database, and a copy of the abstract
# with pins moved must not.
GRADE_VIEWS = $(GRADE_CHECK_DIR)/views
GRADE_VIEWS_WORK = $(GRADE_CHECK_DIR)/views_work
# The top read-back times the models at the grade's clk_core period, read
# from its constraints, and the memory power is held to the grade's limits.
GRADE_CORE_PERIOD = $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' $(GRADE_FUNC_SDC))
GRADE_VIEW_VARS = $(GRADE_LAYOUT_VARS) SIGNOFF_SPEF_DIR=$(GRADE_SPEF_DIR) VIEWS=$(GRADE_VIEWS) \
  VIEWS_WORK=$(GRADE_VIEWS_WORK) VIEW_CROSSING_REPORTS="$(GRADE_CROSSING_REPORTS)" \
  VIEW_CORE_PERIOD=$(GRADE_CORE_PERIOD) VIEW_LIMITS=$(PROJECT_DIR)/$(GRADE_SIGNOFF_CONFIG:.toml=.limits.toml)
GRADE_RELEASE_1_0_VIEWS = $(GRADE_VIEWS_WORK)/release_1_0

.PHONY: views-fast grade-views-compare
views-fast: $(SIGNED_DEF)
	$(MAKE) --no-print-directory views views-readback views-readback-bad $(GRADE_VIEW_VARS)
	$(MAKE) --no-print-directory grade-views-compare -o $(SIGNED_DEF)

grade-views-compare: $(SIGNED_DEF)
	rm -rf $(GRADE_RELEASE_1_0_VIEWS) && mkdir -p $(GRADE_RELEASE_1_0_VIEWS)
	cd $(GRADE_RELEASE_1_0_VIEWS) && VIEW_ODB=$(SIGNED_RESULTS)/6_final.odb VIEW_LEF=$(GRADE_RELEASE_1_0_VIEWS)/$(DESIGN).lef \
	  $(call view_session,scripts/abstract_lef.tcl,$(GRADE_RELEASE_1_0_VIEWS)/abstract.log)
	$(PYTHON) $(PROJECT_DIR)/scripts/pin_order.py $(SIGNED_DEF) > $(GRADE_RELEASE_1_0_VIEWS)/$(DESIGN)_pins.txt
	cmp $(GRADE_RELEASE_1_0_VIEWS)/$(DESIGN).lef $(GRADE_VIEWS)/$(DESIGN).lef
	@echo "abstract: release 2.0's $(DESIGN).lef equals release 1.0's"
	cmp $(GRADE_RELEASE_1_0_VIEWS)/$(DESIGN)_pins.txt $(GRADE_VIEWS)/$(DESIGN)_pins.txt
	@echo "pin order: release 2.0's $(DESIGN)_pins.txt equals release 1.0's"
	sed -f $(CASES)/views_lef_bad.sed $(GRADE_VIEWS)/$(DESIGN).lef > $(GRADE_RELEASE_1_0_VIEWS)/bad.lef
	! cmp -s $(GRADE_RELEASE_1_0_VIEWS)/$(DESIGN).lef $(GRADE_RELEASE_1_0_VIEWS)/bad.lef
	@echo "abstract: a copy with moved pins differs, as it must"

# What CI adds for the grade
# The bench at 833 ps, the flow through global placement with its checks,
# the proof of the placed netlist and the early sign-off. The placed checks
# share one placement, so they run one after another; under make -j the
# bench runs beside them.
GRADE_BENCH_OUT := build/signoff/fast_bench

.PHONY: ci-fast grade-bench grade-ci-placed
grade-bench: grade-design
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BENCH_OUT)

.NOTPARALLEL: grade-ci-placed
grade-ci-placed: grade-check grade-eqcheck grade-early

ci-fast: grade-bench grade-floorplan-bad grade-ci-placed

# Release 2.0, the 1.2 GHz speed grade of release 1.1: synthesis, layout and
# checks in a build folder of their own (gatesyn, laypnr, poppy, eqcheck)
# Included by the project Makefile after flow.mk and eco.mk. The grade is
# built from release 1.1's patched copy (eco-sources) by the same recipes as
# release 1.0, run again by a recursive make with the grade's folder,
# settings and constraints.

GRADE_BUILD := $(PROJECT_DIR)/build/fast
GRADE_FLOW_BUILD := $(GRADE_BUILD)/flow
GRADE_CONFIG := $(PROJECT_DIR)/flow/config_fast.mk
GRADE_FUNC_SDC := $(PROJECT_DIR)/constraints/holbeach_atc_fast_func.sdc
GRADE_SHIFT_SDC := $(PROJECT_DIR)/constraints/holbeach_atc_fast_shift.sdc
# The flow reads func mode's constraints with the shift-mode bound on the
# divider paths added (constraints/holbeach_atc_fast_flow.sdc)
GRADE_FLOW_SDC := $(GRADE_BUILD)/holbeach_atc_fast_flow.sdc
GRADE_PERIOD_NS := 0.833
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_RESULTS := $(GRADE_FLOW_BUILD)/results/asap7/$(DESIGN)
GRADE_DEF := $(GRADE_RESULTS)/eco/6_final.def
GRADE_PLACED_DEF := $(GRADE_FLOW_BUILD)/placed.def
GRADE_SIGNOFF_CONFIG := signoff/holbeach_atc_fast.toml
GRADE_SIGNOFF_OUT := build/signoff/holbeach_atc_fast
GRADE_SPEF_DIR := $(PROJECT_DIR)/$(GRADE_SIGNOFF_OUT)/parasitics

# The layout repeats exactly only at one thread count, so it is pinned.
GRADE_THREADS := 8

# Synthesis libraries of the grade
GRADE_SYNTH_LIB_FILES := $(SYNTH_LIB_FILES)

# What the recursive make gets. The ECO stage repairs shift-mode hold with
# the grade's shift constraints, as release 1.0's does with its own.
GRADE_VARS = NUM_CORES=$(GRADE_THREADS) FLOW_BUILD=$(GRADE_FLOW_BUILD) FLOW_CONFIG=$(GRADE_CONFIG) \
  FLOW_EXTRA_HOOKS="$(GRADE_CONFIG) $(addprefix $(PROJECT_DIR)/flow/scripts/,floorplan_fixed.tcl pdn_fast.tcl pre_global_route_fast.tcl post_global_route_fast.tcl eco_fast_repair.tcl)" \
  RTL_FILES="$(ECO_RTL_FILES)" FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
  FLOW_SDC=$(GRADE_FLOW_SDC) ECO_MODE_SDC=$(GRADE_SHIFT_SDC) SYNTH_LIB_FILES="$(GRADE_SYNTH_LIB_FILES)"
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-design grade-synth grade-place grade-check grade-flow grade-eqcheck grade-early
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_STAMP) $(PROJECT_DIR)/scripts/grade_design.py
	mkdir -p $(GRADE_BUILD)
	$(PYTHON) $(PROJECT_DIR)/scripts/grade_design.py --design $(ECO_SRC)/design.json --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_fast.mk --sdc constraints/holbeach_atc_fast_func.sdc > $@.tmp && mv $@.tmp $@

$(GRADE_FLOW_SDC): $(GRADE_FUNC_SDC) $(PROJECT_DIR)/constraints/holbeach_atc_fast_flow.sdc
	mkdir -p $(GRADE_BUILD)
	cat $^ > $@

# The stages, each redone only when its inputs changed
grade-synth: $(ECO_STAMP) $(GRADE_FLOW_SDC)
	+$(GRADE_MAKE) synth
grade-place: grade-synth
	+$(GRADE_MAKE) flow-place
grade-check: grade-synth
	+$(GRADE_MAKE) flow-check check-floorplan
grade-flow: grade-synth
	+$(GRADE_MAKE) flow-eco

# Equivalence of the grade's placed netlist with the patched RTL
grade-eqcheck: grade-synth
	+$(GRADE_MAKE) eqcheck

# Early sign-off of the grade's placed layout
grade-early: grade-design grade-check
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_PLACED_DEF) --out $(GRADE_SIGNOFF_OUT).early

# Slack by path class (laypnr), for the plan's budget lines, one session a
# corner and mode. PATH_CLASS_DEF and PATH_CLASS_SPEF_DIR name the layout
# and its sign-off extraction: the grade's by default, release 1.1's for the
# plan that the grade started from.
PATH_CLASS_DEF ?= $(GRADE_DEF)
PATH_CLASS_SPEF_DIR ?= $(GRADE_SPEF_DIR)
PATH_CLASS_OUT ?= $(GRADE_BUILD)/path_classes

# path_class_scene CORNER MODE
path_class_scene = $(call clock_session,path_classes.tcl,$(1),$(2),$(PATH_CLASS_DEF),$(PROJECT_DIR)/constraints/holbeach_atc_fast_$(2).sdc,$(PATH_CLASS_SPEF_DIR)/$(1).spef,$(PATH_CLASS_OUT)/$(1).$(2).tsv,$(PATH_CLASS_OUT)/$(1).$(2).log)

.PHONY: grade-path-classes
grade-path-classes:
	@mkdir -p $(PATH_CLASS_OUT)
	@$(call path_class_scene,SS,func)
	@$(call path_class_scene,FF,func)
	@$(call path_class_scene,SS,shift)
	@$(call path_class_scene,FF,shift)
	@cat $(addprefix $(PATH_CLASS_OUT)/,SS.func.tsv FF.func.tsv SS.shift.tsv FF.shift.tsv)
include $(PROJECT_DIR)/tools/grade_checks.mk

# Hand-off views (laypnr), included by the flow include
# Everything is built from the signed-off layout and sign-off's own outputs,
# so `make signoff` comes first. The views folder holds only what the top level
# takes; logs and scratch files go beside it.
VIEWS := $(FLOW_BUILD)/views
VIEWS_WORK := $(FLOW_BUILD)/views_work
# Sign-off's report and power figures lie beside its extraction.
SIGNOFF_RESULTS := $(patsubst %/parasitics,%,$(SIGNOFF_SPEF_DIR))
EXTRACTION_CORNERS := SS TT FF
VIEW_SPEFS := $(foreach corner,$(EXTRACTION_CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef)
VIEW_CROSSING_REPORTS := $(FLOW_BUILD)/crossing_skew_ss.txt $(FLOW_BUILD)/crossing_skew_ff.txt
VIEW_INPUTS := $(addprefix $(SIGNED_RESULTS)/6_final.,odb def v gds) $(VIEW_SPEFS) \
  $(SIGNOFF_RESULTS)/report.json $(SIGNOFF_RESULTS)/power/instances.tsv $(VIEW_CROSSING_REPORTS)
# The kit holds the RVT SIMPLE fast library twice, under two dates; the later
# name is left out, as in the clock checks.
VIEW_FAST_LIBS := $(filter-out %_250407.lib.gz,$(FAST_LIB_FILES))
VIEW_SITE_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
VIEW_LIMITS ?= $(PROJECT_DIR)/signoff/$(DESIGN).limits.toml

# view_run SCRIPT LOG, with the session's variables before it
view_run = $(LAYPNR) -threads $(NUM_CORES) -exit $(PROJECT_DIR)/$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# view_warnings LOG ALLOWED
# A warning fails the session unless it is one of those allowed, because a
# file of another layout or design is read with warnings only.
view_warnings = if grep "^\[WARNING" $(1) | grep -vE "$(or $(2),^$$)"; then echo "FAIL: warnings in $(1)"; exit 1; fi

# view_session SCRIPT LOG ALLOWED
view_session = $(call view_run,$(1),$(2)); $(call view_warnings,$(2),$(3))

# write_model MODE CORNER LIBS SPEF LEF
# The constraints go in without set_driving_cell, which would count the port
# driver into every arc. Each corner has a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
write_model = cd $(VIEWS_WORK) && VIEW_ODB=$(SIGNED_RESULTS)/6_final.odb VIEW_LIBS="$(3)" \
  VIEW_SDC=$(VIEWS_WORK)/$(1)_model.sdc VIEW_SPEF=$(4) VIEW_LEF=$(5) VIEW_LIBRARY=$(DESIGN)_$(1)_$(2) \
  VIEW_LIB=$(VIEWS)/$(DESIGN)_$(1)_$(2).lib \
  $(call view_session,flow/scripts/write_views.tcl,$(VIEWS_WORK)/model_$(1)_$(2).log,$(MODEL_WARNINGS))

# The shift model leaves out the clk_core/scan_clk hold waivers (exceptions
# with -to), and five outputs are constant, so no arc reaches them.
MODEL_WARNINGS := LPN-0006|STA-9716

# The hand-off netlist at the slow corner
NETLIST_VARIABLES = VIEW_LEFS="$(CHECK_LEFS)" VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_NETLIST=$(VIEWS)/$(DESIGN).v \
  VIEW_DESIGN=$(DESIGN)

.PHONY: views
views: $(SIGNED_DEF) check-crossing-skew
	@for input in $(VIEW_INPUTS); do \
	  test -s $$input || { echo "FAIL: views need $$input: run make signoff"; exit 1; }; done
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)

# Timing models and abstract
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_WORK)/func_model.sdc
	grep -v set_driving_cell $(SHIFT_SDC) > $(VIEWS_WORK)/shift_model.sdc
	$(call write_model,func,ss,$(SLOW_LIB_FILES),$(SIGNOFF_SPEF_DIR)/SS.spef,$(VIEWS)/$(DESIGN).lef)
	$(call write_model,func,ff,$(VIEW_FAST_LIBS),$(SIGNOFF_SPEF_DIR)/FF.spef,)
	$(call write_model,shift,ss,$(SLOW_LIB_FILES),$(SIGNOFF_SPEF_DIR)/SS.spef,)
	$(call write_model,shift,ff,$(VIEW_FAST_LIBS),$(SIGNOFF_SPEF_DIR)/FF.spef,)

# Layout, netlist, parasitics and constraints as signed off
	cp $(SIGNED_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(SIGNED_DEF) $(VIEWS)/$(DESIGN).def
	cp $(SIGNED_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	for corner in $(EXTRACTION_CORNERS); do cp $(SIGNOFF_SPEF_DIR)/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef; done
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/

# Pin order, memory power and crossing skew
	$(PYTHON) $(PROJECT_DIR)/scripts/pin_order.py $(SIGNED_DEF) > $(VIEWS)/$(DESIGN)_pins.txt
	$(PYTHON) $(PROJECT_DIR)/scripts/sram_power.py --limits $(VIEW_LIMITS) \
	  --report $(SIGNOFF_RESULTS)/report.json --instances $(SIGNOFF_RESULTS)/power/instances.tsv \
	  --netlist $(VIEWS)/$(DESIGN).v > $(VIEWS)/sram_power.txt || { cat $(VIEWS)/sram_power.txt; exit 1; }
	cp $(VIEW_CROSSING_REPORTS) $(VIEWS)/

# README, with each mode's budgets as the timer reads them on the netlist
	for entry in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do mode=$${entry%%:*}; \
	  VIEW_SDC=$${entry#*:} VIEW_SDC_OUT=$(VIEWS_WORK)/$${mode}_written.sdc \
	  $(NETLIST_VARIABLES) $(call view_session,scripts/views_sdc.tcl,$(VIEWS_WORK)/sdc_$$mode.log); done
	$(PYTHON) $(PROJECT_DIR)/scripts/views_readme.py --views $(VIEWS) --design $(DESIGN) --pins $(VIEWS)/$(DESIGN)_pins.txt \
	  --mode func $(FUNC_SDC) $(VIEWS_WORK)/func_written.sdc --mode shift $(SHIFT_SDC) $(VIEWS_WORK)/shift_written.sdc \
	  --spef $(foreach corner,$(EXTRACTION_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) --report $(SIGNOFF_RESULTS)/report.json
	ls -l $(VIEWS)

# Read-back of the views as the top level takes them
# The abstract against the DEF and the floorplan; the layout's cells; the
# abstract and each slow model as the one instance of a small top, placed
# and timed; each extraction on the netlist; each mode's SDC on the netlist,
# where a constraint that matches nothing fails.
READBACK := $(VIEWS_WORK)/readback
VIEW_CORE_PERIOD ?= 941
CONSTRAINT_MISMATCH := STA-[0-9]+.*(not found|does nothing)

# top_readback LEF LIB CLOCK FOLDER LOG
# The floorplan's core edge snaps to the site grid (IFP-0028), and the
# constant outputs have no arc (STA-9716).
top_readback = cd $(4) && TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SITE_LEF=$(VIEW_SITE_LEF) \
  VIEW_LEF=$(1) VIEW_LIB=$(2) VIEW_CLOCK=$(3) VIEW_DESIGN=$(DESIGN) VIEW_WORK=$(4) VIEW_SITE=asap7sc7p5t \
  VIEW_CORE_PERIOD=$(VIEW_CORE_PERIOD) VIEW_SCAN_PERIOD=5000 $(call view_session,scripts/views_top.tcl,$(5),STA-9716|IFP-0028)

# sdc_readback SDC LOG
sdc_readback = VIEW_SDC=$(1) $(NETLIST_VARIABLES) $(call view_run,scripts/views_sdc.tcl,$(2)); \
  if grep -E "$(CONSTRAINT_MISMATCH)" $(2); then echo "FAIL: a constraint matches nothing in $(1)"; exit 1; fi; \
  $(call view_warnings,$(2))

.PHONY: views-readback views-readback-bad
views-readback:
	@test -s $(VIEWS)/README.txt || { echo "FAIL: no views in $(VIEWS): run make views"; exit 1; }
	rm -rf $(READBACK) && mkdir -p $(READBACK)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --def $(VIEWS)/$(DESIGN).def --design $(DESIGN)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_gds.py --gds $(VIEWS)/$(DESIGN).gds --lef $(VIEWS)/$(DESIGN).lef \
	  --design $(DESIGN) $(addprefix --abstract ,$(SRAM_NAMES))
	$(call top_readback,$(VIEWS)/$(DESIGN).lef,$(VIEWS)/$(DESIGN)_func_ss.lib,clk_core,$(READBACK),$(READBACK)/top_func_ss.log)
	grep -E "^(u_block|timed|worst|[0-9]+ signal|top read-back)" $(READBACK)/top_func_ss.log
	$(call top_readback,$(VIEWS)/$(DESIGN).lef,$(VIEWS)/$(DESIGN)_shift_ss.lib,scan_clk,$(READBACK),$(READBACK)/top_shift_ss.log)
	grep -E "^(timed|worst|top read-back)" $(READBACK)/top_shift_ss.log
	for corner in $(EXTRACTION_CORNERS); do \
	  VIEW_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef $(NETLIST_VARIABLES) \
	  $(call view_session,scripts/views_spef.tcl,$(READBACK)/spef_$$corner.log); \
	  grep -E "^(Found|[0-9]+ unannotated|parasitics read-back)" $(READBACK)/spef_$$corner.log; done
	for entry in func:$(notdir $(FUNC_SDC)) shift:$(notdir $(SHIFT_SDC)); do mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  $(call sdc_readback,$(VIEWS)/$$sdc,$(READBACK)/sdc_$$mode.log); \
	  echo "$$mode: every constraint of $$sdc matches the netlist"; done

# Each read-back on a bad copy of its view must fail, on every line of its
# .expected file, so that a crash or an unread file is not taken for the
# expected failure. The copies are made from the views by small edits.
READBACK_BAD := $(VIEWS_WORK)/readback_bad

views-readback-bad:
	@test -s $(VIEWS)/README.txt || { echo "FAIL: no views in $(VIEWS): run make views"; exit 1; }
	rm -rf $(READBACK_BAD) && mkdir -p $(READBACK_BAD)

# Abstract: outline, an obstruction, two north bits, a west pin and VDD
	sed -f $(CASES)/views_lef_bad.sed $(VIEWS)/$(DESIGN).lef > $(READBACK_BAD)/bad.lef
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_lef.py --lef $(READBACK_BAD)/bad.lef --def $(VIEWS)/$(DESIGN).def \
	  --design $(DESIGN) > $(READBACK_BAD)/lef.log
	cat $(READBACK_BAD)/lef.log
	@$(call expect_failure,$(READBACK_BAD)/lef.log,$(CASES)/views_lef_bad.expected)

# Layout: a block of the wrong size with a drawn memory cell
	$(PYTHON) $(CASES)/views_gds_bad.py $(DESIGN) $(READBACK_BAD)/bad.gds
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_gds.py --gds $(READBACK_BAD)/bad.gds --lef $(VIEWS)/$(DESIGN).lef \
	  --design $(DESIGN) $(addprefix --abstract ,$(SRAM_NAMES)) > $(READBACK_BAD)/gds.log
	cat $(READBACK_BAD)/gds.log
	@$(call expect_failure,$(READBACK_BAD)/gds.log,$(CASES)/views_gds_bad.expected)

# Timing model of a port that the abstract no longer has
	sed -f $(CASES)/views_top_bad.sed $(VIEWS)/$(DESIGN)_func_ss.lib > $(READBACK_BAD)/bad.lib
	test "$$(diff $(VIEWS)/$(DESIGN)_func_ss.lib $(READBACK_BAD)/bad.lib | grep -c '^>')" -eq 1
	! ( $(call top_readback,$(VIEWS)/$(DESIGN).lef,$(READBACK_BAD)/bad.lib,clk_core,$(READBACK_BAD),$(READBACK_BAD)/top.log) )
	@$(call expect_failure,$(READBACK_BAD)/top.log,$(CASES)/views_top_bad.expected)

# Extraction cut short
	awk -f $(CASES)/views_spef_bad.awk $(VIEWS)/$(DESIGN)_SS.spef > $(READBACK_BAD)/bad.spef
	! ( VIEW_SPEF=$(READBACK_BAD)/bad.spef $(NETLIST_VARIABLES) $(call view_session,scripts/views_spef.tcl,$(READBACK_BAD)/spef.log) )
	@$(call expect_failure,$(READBACK_BAD)/spef.log,$(CASES)/views_spef_bad.expected)

# Memory power with one register file and the macro total missing
	grep -v fakeregfile_64x64 $(SIGNOFF_RESULTS)/power/instances.tsv > $(READBACK_BAD)/instances.tsv
	! $(PYTHON) $(PROJECT_DIR)/scripts/sram_power.py --limits $(VIEW_LIMITS) \
	  --report $(CASES)/views_sram_power_bad.json --instances $(READBACK_BAD)/instances.tsv \
	  --netlist $(VIEWS)/$(DESIGN).v > $(READBACK_BAD)/sram_power.log
	cat $(READBACK_BAD)/sram_power.log
	@$(call expect_failure,$(READBACK_BAD)/sram_power.log,$(CASES)/views_sram_power_bad.expected)

# Constraints naming ports, a pin and a register that the block lacks
	! ( $(call sdc_readback,$(CASES)/views_sdc_bad.sdc,$(READBACK_BAD)/sdc.log) ) > $(READBACK_BAD)/sdc.txt
	cat $(READBACK_BAD)/sdc.txt
	@$(call expect_failure,$(READBACK_BAD)/sdc.txt,$(CASES)/views_sdc_bad.expected)

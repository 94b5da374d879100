# Spare cell inventory and its own checks (laypnr)
# Included by grade_spares.mk, which names the layout, its constraints and
# the plan's figures (SP_* and SPARE_*).

SP_INVENTORY = $(SP_BUILD)/spare_inventory.csv
SP_REGISTERS = $(SP_BUILD)/spare_registers.csv
SP_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# spare_inventory ODB SDC INVENTORY REGISTERS LOG
spare_inventory = echo "spare inventory of $(1)"; SPARE_ODB=$(1) SPARE_SDC=$(2) SPARE_INVENTORY=$(3) SPARE_REGISTERS=$(4) \
  SPARE_LIBS="$(SLOW_LIB_FILES)" $(LAYPNR) -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/spare_inventory.tcl \
  > $(5) 2>&1 || { tail -20 $(5); exit 1; }; grep -E "^(spare inventory|chain )" $(5); \
  ! grep "^\[WARNING" $(5) || { echo "warnings in $(5)"; exit 1; }

# check_spares DEF INVENTORY REGISTERS
check_spares = $(PYTHON) $(PROJECT_DIR)/scripts/check_spares.py --def $(1) --inventory $(2) --registers $(3) \
  $(addprefix --lef ,$(SP_CELL_LEFS)) --mix "$(SPARE_GROUP_MIX)" --min-share $(SPARE_MIN_SHARE) \
  --max-distance $(SPARE_MAX_DISTANCE) --clock-reach $(SPARE_CLOCK_REACH) \
  --outside-max $(SPARE_AREA_OUTSIDE_MAX)

.PHONY: sp-inventory sp-check-spares sp-check-spares-bad
sp-inventory: $(SP_INVENTORY)

$(SP_INVENTORY): $(SP_ODB) $(SP_FUNC_SDC) $(PROJECT_DIR)/scripts/spare_inventory.tcl
	mkdir -p $(SP_BUILD)
	@$(call spare_inventory,$(SP_ODB),$(SP_FUNC_SDC),$@.tmp,$(SP_REGISTERS),$(SP_BUILD)/spare_inventory.log)
	mv $@.tmp $@

sp-check-spares: $(SP_INVENTORY)
	$(call check_spares,$(SP_DEF),$(SP_INVENTORY),$(SP_REGISTERS))

# Bad cases
# Each case is the layout's DEF, its inventory or both, with faults put in by
# the case's sed scripts (spares_CASE.sed on the DEF, spares_CASE.inventory.sed
# on the inventory), and must fail on every line of its .expected file.
# A copy of the database with a spare flop taken out of its chain and another
# moved to a divided clock goes through the inventory as the layout does.
# Release 1.0's layout, which has no spares and which the release run builds
# for the equivalence bad case, must fail the amount, and a missing
# inventory must fail too.
SP_BAD = $(SP_BUILD)/spares_bad
SP_NO_SPARES ?= $(SIGNED_RESULTS)
SP_BAD_CASES := tie_moved live_pins missing_xor mix_wrong off_chain wrong_clock one_domain outside_area view_stale unparsed

# expect_spares_failure CASE DEF INVENTORY REGISTERS
expect_spares_failure = ! ( $(call check_spares,$(2),$(3),$(4)) ) > $(SP_BAD)/$(1).log 2>&1; \
  cat $(SP_BAD)/$(1).log; $(call expect_failure,$(SP_BAD)/$(1).log,$(CASES)/spares_$(1).expected)

sp-check-spares-bad: $(SP_INVENTORY)
	mkdir -p $(SP_BAD)
	@for case in $(SP_BAD_CASES); do \
	  echo "== $$case"; def=$(SP_DEF); inventory=$(SP_INVENTORY); \
	  if [ -f $(CASES)/spares_$$case.sed ]; then def=$(SP_BAD)/$$case.def; \
	    sed -f $(CASES)/spares_$$case.sed $(SP_DEF) > $$def || exit 1; fi; \
	  if [ -f $(CASES)/spares_$$case.inventory.sed ]; then inventory=$(SP_BAD)/$$case.csv; \
	    sed -f $(CASES)/spares_$$case.inventory.sed $(SP_INVENTORY) > $$inventory || exit 1; fi; \
	  cmp -s $$def $(SP_DEF) && cmp -s $$inventory $(SP_INVENTORY) && { echo "$$case: the sed scripts changed nothing"; exit 1; }; \
	  $(call expect_spares_failure,$$case,$$def,$$inventory,$(SP_REGISTERS)) || exit 1; \
	done
	@echo "== layout_edits"
	@SPARE_ODB=$(SP_ODB) SPARE_SDC=$(SP_FUNC_SDC) SPARE_LIBS="$(SLOW_LIB_FILES)" \
	  SPARE_EDITED_ODB=$(SP_BAD)/layout_edits.odb SPARE_EDITED_DEF=$(SP_BAD)/layout_edits.def \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(CASES)/spares_layout_edits.tcl > $(SP_BAD)/layout_edits_edit.log 2>&1 || \
	  { tail -20 $(SP_BAD)/layout_edits_edit.log; exit 1; }
	@$(call spare_inventory,$(SP_BAD)/layout_edits.odb,$(SP_FUNC_SDC),$(SP_BAD)/layout_edits.csv,$(SP_BAD)/layout_edits_registers.csv,$(SP_BAD)/layout_edits_inventory.log)
	@$(call expect_spares_failure,layout_edits,$(SP_BAD)/layout_edits.def,$(SP_BAD)/layout_edits.csv,$(SP_BAD)/layout_edits_registers.csv)
	@echo "== missing_file"
	@$(call expect_spares_failure,missing_file,$(SP_DEF),$(SP_BAD)/no_inventory.csv,$(SP_REGISTERS))
	@echo "== release_1_0"
	@$(call spare_inventory,$(SP_NO_SPARES)/6_final.odb,$(SP_FUNC_SDC),$(SP_BAD)/release_1_0.csv,$(SP_BAD)/release_1_0_registers.csv,$(SP_BAD)/release_1_0_inventory.log)
	@$(call expect_spares_failure,release_1_0,$(SP_NO_SPARES)/6_final.def,$(SP_BAD)/release_1_0.csv,$(SP_BAD)/release_1_0_registers.csv)
	@echo "spare check: every bad case failed as expected"

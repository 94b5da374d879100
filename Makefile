# Holbeach-ATC build
# Everything lands under build/, which starts empty in CI and at a release.

SIGNOFF_CONFIG := signoff/holbeach_atc.toml
SIGNOFF_OUT := build/signoff
# Extra arguments for the whole sign-off: --record renews runs/signoff.csv,
# --release applies the release bars.
SIGNOFF_FLAGS ?=

# The ECO round repairs what the flow's own repair leaves, which is hold in
# shift mode: the flow repairs func mode only.
ECO_MODE_SDC := $(CURDIR)/constraints/holbeach_atc_shift.sdc

include tools/flow.mk
include tools/eco.mk
include tools/grade.mk
include tools/grade_lp.mk
include tools/grade_spares.mk
include tools/eco_metal.mk
-include protocol/model.mk

.PHONY: all ci bench function early-signoff signoff picture picture-eco clean

all: flow-check

# Testbench on the RTL, with the lock and design checks
bench: $(SP_BASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, coverage and mutants
function: $(SP_BASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# What CI runs on every landing, all on release 2.3: its lock, design, bench,
# coverage and mutants on the patched copy at 833 ps, the stale-patch check,
# the floorplan bad cases, and its layout up to global placement with the
# placed checks, equivalence and the early sign-off. The parts of releases
# 1.0 to 2.2 left CI with release 2.3, since their RTL is no longer the
# project's; they run at their tags.
# Each part's output goes to the screen and to build/ci/PART.log; the run
# ends with a line for each part, the checks that failed but stand open by a
# row of tb/pending, and, for a part that failed, the lines of its log
# that name a failure and its last lines, so that the end of CI's output
# says which part failed and why.
CI_PARTS := sp-function eco-patch-bad sp-floorplan-bad sp-ci-placed
CI_LOGS := build/ci

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.status; \
	for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$part; echo $$? > $(CI_LOGS)/$$part.status; } 2>&1 | tee $(CI_LOGS)/$$part.log; \
	  echo "$$(( $$(date +%s) - start ))" >> $(CI_LOGS)/$$part.status; \
	done; \
	status=0; echo; echo "CI parts:"; \
	for part in $(CI_PARTS); do \
	  if [ "$$(head -n 1 $(CI_LOGS)/$$part.status 2>/dev/null)" = 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	  printf "%-5s %-16s %5s s\n" $$result $$part "$$(sed -n 2p $(CI_LOGS)/$$part.status 2>/dev/null)"; \
	done; \
	if grep -q "^OPEN " $(CI_LOGS)/*.log; then \
	  echo; echo "Checks that failed and stand open by a row of tb/pending:"; grep -h "^OPEN " $(CI_LOGS)/*.log; \
	fi; \
	for part in $(CI_PARTS); do \
	  [ "$$(head -n 1 $(CI_LOGS)/$$part.status 2>/dev/null)" = 0 ] && continue; \
	  echo; echo "== $$part failed; its failure lines:"; \
	  grep -E "FAIL|[Ee]rror|\*\*\*|[Kk]illed|missed" $(CI_LOGS)/$$part.log | grep -v "^FAIL: .* (expected)" | tail -n 15; \
	  echo "== the end of its log:"; tail -n 12 $(CI_LOGS)/$$part.log; \
	done; \
	exit $$status

# Release 2.3's bench, coverage and mutants
.PHONY: sp-function
sp-function: sp-design
	signoff run signoff/holbeach_atc_fast_spares.toml -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sp_function

# Whole sign-off of the checkout's release, 2.4: its layout rebuilt, the
# 1.2 GHz grade's sign-off, the same layout's sign-off at the
# specification's 941 ps (this file's configuration), then release 2.4's own
# checks. An own check that fails counts as open only where tb/pending lists
# its key.
signoff: sp-flow sp-design $(SP_BASE_DESIGN) $(SIGNED_DEF)
	signoff run $(SP_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SP_SIGNOFF_OUT); status=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/holbeach_atc || status=1; \
	$(MAKE) --no-print-directory sp-own-checks -o sp-flow -o $(SIGNED_DEF) || status=1; exit $$status

# Release 1.1
# Rebuilds release 1.0's layout, applies the patch and the ECO round, then
# runs the ECO configuration's whole sign-off and the own checks on the
# changed layout and the patched RTL. Their keys in tb/pending start
# with eco-. The checks that read the layout get its paths; -o keeps the
# recursive make from taking the new layout for release 1.0's.
ECO_SIGNOFF_CONFIG := signoff/holbeach_atc_eco.toml
ECO_SIGNOFF_OUT := build/signoff/holbeach_atc_eco
ECO_LAYOUT_VARS = -o $(ECO11_DEF) SIGNED_RESULTS=$(ECO11_RESULTS) SIGNOFF_SPEF_DIR=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics \
  SCAN_BUILD=$(CURDIR)/build/eco/scan CROSSING_REPORT=$(CURDIR)/build/eco/crossing_skew_ss.txt \
  CROSSING_FAST_REPORT=$(CURDIR)/build/eco/crossing_skew_ff.txt
ECO_RTL_VARS = SCAN_BUILD=$(CURDIR)/build/eco/scan RTL_FILES="$(ECO_RTL_FILES)"
ECO_LAYOUT_CHECKS := check-clock-tree check-crossing-skew check-vt check-floorplan check-scan-shift check-four-state-netlist \
  check-scan-shift-bad check-four-state-netlist-bad
ECO_RTL_CHECKS := check-four-state check-four-state-bad
ECO_OTHER_CHECKS := eco-clock-arrival eco-eqcheck eco-eqcheck-bad check-clocks-bad check-floorplan-bad eco-patch-bad

.PHONY: eco-bench signoff-eco
eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

signoff-eco: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT); status=$$?; \
	for entry in $(addsuffix :layout,$(ECO_LAYOUT_CHECKS)) $(addsuffix :rtl,$(ECO_RTL_CHECKS)) $(addsuffix :other,$(ECO_OTHER_CHECKS)); do \
	  check=$${entry%:*}; \
	  case $${entry#*:} in layout) vars='$(ECO_LAYOUT_VARS)';; rtl) vars='$(ECO_RTL_VARS)';; *) vars=;; esac; \
	  if eval $(MAKE) --no-print-directory $$check $$vars; then echo "PASS  $$check"; \
	  elif grep -q "^eco-$$check " tb/pending; then echo "OPEN  $$check"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

# README layout picture from the signed-off layout
PICTURE_DEF ?= $(SIGNED_DEF)
PICTURE_PNG ?= runs/layout.png
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
KLAYOUT ?= klayout

picture: $(PICTURE_DEF)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_PNG=$(PICTURE_PNG) \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py

# Release 1.1 sources
# The release 1.1 change is one patch on a copy of the RTL, testbench, model
# and interface document, so that release 1.0 still builds from rtl/ as it
# was signed off. The copy's design.json names the copied files.
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCES := design.json doc/interface.rst $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.sv)

# apply_patch PATCH FOLDER
apply_patch = patch -d $(2) -p1 -F0 -N -s --no-backup-if-mismatch -r - < $(1) || { echo "FAIL: $(1) does not apply"; exit 1; }

.PHONY: eco-sources eco-patch-bad
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb model $(ECO_SRC)/
	cp doc/interface.rst $(ECO_SRC)/doc/
	@$(call apply_patch,$(ECO_PATCH),$(ECO_SRC))
	$(PYTHON) scripts/eco_design.py --design design.json --root build/eco/src > $(ECO_SRC)/design.json
	touch $@

# A patch whose context has moved on must not apply
eco-patch-bad:
	rm -rf build/eco/stale && mkdir -p build/eco/stale
	cp -r rtl build/eco/stale/
	! ( $(call apply_patch,tests/cases/eco_stale.patch,build/eco/stale) ) > build/eco/stale.log 2>&1
	cat build/eco/stale.log
	grep -q "FAIL: tests/cases/eco_stale.patch does not apply" build/eco/stale.log

# Release 1.1's added cells in their part of the layout
ECO_PICTURE_PNG ?= runs/release_1_1_eco.png

picture-eco: $(ECO11_DEF)
	PICTURE_DEF=$(ECO11_DEF) PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_PNG=$(ECO_PICTURE_PNG) \
	  PICTURE_ADDED='eco11_* $(ECO11_REGISTERS)' $(KLAYOUT) -zz -r scripts/eco_picture.py

clean:
	rm -rf build/*

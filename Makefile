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
-include protocol/model.mk

.PHONY: all ci bench function early-signoff signoff picture clean

all: flow-check

# Testbench on the RTL, with the lock and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# What CI runs on every landing
ci: function ci-flow

# Whole sign-off of the final layout, then the project's own checks. An own
# check that fails counts as open only where signoff/pending lists its key.
OWN_CHECKS := check-clock-tree check-crossing-skew check-vt check-scan-shift check-four-state \
  check-clocks-bad check-scan-shift-bad check-four-state-bad

signoff: flow-eco
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/holbeach_atc; status=$$?; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending; then echo "OPEN  $$check"; \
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

clean:
	rm -rf build/*

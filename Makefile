# Holbeach-ATC build
# Everything lands under build/, which starts empty in CI and at a release.

SIGNOFF_CONFIG := signoff/holbeach_atc.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
-include protocol/model.mk

.PHONY: all ci bench function early-signoff signoff clean

all: flow-check

# Testbench on the RTL, with the lock and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# What CI runs on every landing
ci: function ci-flow

# Whole sign-off of the final layout
signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/holbeach_atc

clean:
	rm -rf build/*

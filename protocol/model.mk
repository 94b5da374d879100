# Protocol models, included by the top-level Makefile: make model

MODEL_DIR := build/protocol
MODELS := atc_messages atc_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: protocol/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error or hits the time limit fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -A2 "State Space Explored" $@

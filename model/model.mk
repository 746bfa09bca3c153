# Murphi models, checked with rumur (make model, outside CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODELS := epoch_merge epoch_merge_drain engine_pipeline slot_schedule
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model $(MODELS:%=model-%)
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

model: $(MODELS:%=model-%)

# Epoch model cut in two
# Its drain check, a liveness property, takes most of the run. The safety
# checks run at full size without it, and the drain check runs with an
# engine of one entry, so that each finishes within the time-out.
EPOCH_CUTS := $(MODEL_BUILD)/epoch_merge.m $(MODEL_BUILD)/epoch_merge_drain.m

$(MODEL_BUILD)/epoch_merge.m: $(MODEL_DIR)/epoch_merge.m
	@mkdir -p $(MODEL_BUILD)
	sed '/^liveness "block drains"/,/;$$/d' $< > $@
	@! grep -q '^liveness' $@ || { echo "model: the drain check was not cut from $@"; rm -f $@; exit 1; }

$(MODEL_BUILD)/epoch_merge_drain.m: $(MODEL_DIR)/epoch_merge.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  ENGINE: 2;$$/  ENGINE: 1;/' $< > $@
	@grep -q '^  ENGINE: 1;$$' $@ || { echo "model: no engine size to cut in $<"; rm -f $@; exit 1; }

$(EPOCH_CUTS:%.m=%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Never -march=native: gcc 12 miscompiles the checker with it on some hosts.
$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The checker must finish within the timeout and print its success line.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.checker
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@rm -f $(MODEL_BUILD)/$*.log
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found\.' $(MODEL_BUILD)/$*.log; then \
	  grep -v 'states explored\|liveness constraints proved' $(MODEL_BUILD)/$*.log | tail -n 60; \
	  echo "model $*: FAIL (exit $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $*: $$(grep -m1 'states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# Model checks of the message and commit protocols (rumur)

TOP := $(abspath $(CURDIR)/..)
BUILD ?= build
MODEL_BUILD ?= $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(TOP)/$(BUILD)))/model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := tdisp_messages commit_pipeline

.PHONY: model clean-model $(MODELS:%=check-%)
.SECONDARY:

model: $(MODELS:%=check-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run past TIME_LIMIT seconds counts as a failure.
$(MODELS:%=check-%): check-%: $(MODEL_BUILD)/%.verifier
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: no result within $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "explored in" $(MODEL_BUILD)/$*.log | tail -n 80; \
	  echo "$*: FAILED (log in $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "$*: passed in $$((end - start)) s"

clean-model:
	rm -rf $(MODEL_BUILD)

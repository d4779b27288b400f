# ============================================================================
# model.mk   Murphi protocol and pipeline model checks
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := sf_messages sf_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
MODEL_CC      ?= cc

# The pipeline model ends in states where only the clock is enabled, which
# the default deadlock check would report, so it checks for stuck states only
# and relies on its liveness properties.
RUMUR_FLAGS             := --threads $(MODEL_THREADS) --pack-state off
RUMUR_FLAGS_sf_messages :=
RUMUR_FLAGS_sf_pipeline := --deadlock-detection stuck

.PHONY: model model-tools $(addprefix model-,$(MODEL_NAMES))
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(addprefix model-,$(MODEL_NAMES))

model-tools:
	@command -v rumur > /dev/null || { \
	  echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v timeout > /dev/null || { \
	  echo "model: timeout is not installed (coreutils)"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Each run is repeated on every call, and fails on an error, a timeout or a
# log without the verifier's final verdict.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, over $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	states=$$(grep -E "^[[:space:]]+[0-9]+ states," $(MODEL_BUILD)/$*.log); \
	echo "model: $* passed in $$seconds s,$$states"

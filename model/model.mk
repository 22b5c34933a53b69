# =============================================================================
# model.mk
# Build and run the Murphi protocol models
# =============================================================================

# -----------------------------------------------------------------------------
# Tools and settings
# -----------------------------------------------------------------------------

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   := ports pipeline pipeline_single_bank

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_THREADS ?= 4

# A model that needs longer than this is cut down, never given more time
MODEL_SECONDS ?= 300

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

# At 4 tags no bank of two holds the three live tags that fill the write pool,
# so the pipeline also runs with one bank, a one-entry pool and two credits.
$(MODEL_BUILD)/pipeline_single_bank.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  BANKS          : 2;/  BANKS          : 1;/' \
	    -e 's/^  POOL           : 2;/  POOL           : 1;/' \
	    -e 's/^  CPL_CREDITS    : 3;/  CPL_CREDITS    : 2;/' $< > $@
	test $$(grep -c -e '^  BANKS          : 1;' -e '^  POOL           : 1;' \
	  -e '^  CPL_CREDITS    : 2;' $@) -eq 3

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --colour off \
	  --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --colour off \
	  --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run fails on a property violation, a verifier crash or the time limit.
.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: running (limit $(MODEL_SECONDS) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log \
	  | sed "s/^[[:space:]]*/model $*: /"; \
	echo "model $*: $$((end - start)) s wall, exit status $$status"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (see $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS"

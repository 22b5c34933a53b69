# =============================================================================
# Makefile
# Build, test and sign-off targets for Cosenza-DTE
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/dte.toml
SIGNOFF := signoff

.PHONY: ci test bench xcheck lint signoff-function signoff-early check-place-selftest

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci.sh

test: ci

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

bench:
	scripts/bench.sh

xcheck:
	scripts/xcheck.sh

lint:
	scripts/lint.sh

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# -----------------------------------------------------------------------------
# Placement checks
# -----------------------------------------------------------------------------

CHECK_PLACE = PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit scripts/check_place.tcl

# check-place itself is in flow/flow.mk. Each planted fault must make the
# check fail.
check-place-selftest:
	for fault in macro supply; do \
	    if CHECK_PLACE_FAULT=$$fault $(CHECK_PLACE); then \
	        echo "check_place: selftest FAIL, fault $$fault not caught"; exit 1; \
	    fi; \
	done
	echo "check_place: selftest PASS"

# -----------------------------------------------------------------------------
# Flow and model fragments
# -----------------------------------------------------------------------------

include flow/flow.mk
-include model/model.mk

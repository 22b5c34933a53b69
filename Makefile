# =============================================================================
# Makefile
# Build, test and sign-off targets for Cosenza-DTE
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/dte.toml
SIGNOFF := signoff

.PHONY: ci test bench xcheck lint signoff-function signoff-early check-place check-floorplan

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
# Flow and model fragments
# -----------------------------------------------------------------------------

include flow/flow.mk
-include model/model.mk

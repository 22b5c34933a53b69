#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Continuous integration steps with a pass/fail count
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL (last lines of build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
    fi
}

# -----------------------------------------------------------------------------
# Function: lock, design, bench and mutants
# -----------------------------------------------------------------------------

step lint        scripts/lint.sh
step function    signoff run signoff/dte.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step xcheck      scripts/xcheck.sh
step xcheck-bad  scripts/xcheck.sh --selftest

# -----------------------------------------------------------------------------
# Flow through global placement, then its checks
# -----------------------------------------------------------------------------

step place       make place
step place-check make check-place
step floorplan   make check-floorplan
step place-bad   make check-place-selftest
step floorplan-bad make check-floorplan-selftest
step early       make signoff-early

echo
for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

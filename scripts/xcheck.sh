#!/usr/bin/env bash
# =============================================================================
# xcheck.sh
# Four-state Icarus check of control outputs after reset
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

mode=check
case "${1:-}" in
    "")         ;;
    --selftest) mode=selftest ;;
    *)          echo "usage: scripts/xcheck.sh [--selftest]"; exit 2 ;;
esac

work=build/xcheck
mkdir -p "$work"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "XCHECK FAIL: $tool not found"
        exit 1
    fi
done

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#files[@]}" -eq 0 ]; then
    echo "XCHECK FAIL: design.json names no RTL file"
    exit 1
fi

# -----------------------------------------------------------------------------
# Bad copy for the self-test
# -----------------------------------------------------------------------------

# The copy loses the asynchronous reset of the reset synchronizers, so neither
# domain is ever reset and the check must fail.
if [ "$mode" = selftest ]; then
    copy="$work/selftest"
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/*.sv "$copy/rtl/"
    sed -i -e 's/always_ff @(posedge clk or negedge rst_n)/always_ff @(posedge clk)/' \
           -e 's/if (!rst_n) begin/if (1'"'"'b0) begin/' "$copy/rtl/dte_reset_sync.sv"
    if cmp -s rtl/dte_reset_sync.sv "$copy/rtl/dte_reset_sync.sv"; then
        echo "XCHECK FAIL: self-test edit did not apply to dte_reset_sync.sv"
        exit 1
    fi
    for index in "${!files[@]}"; do
        files[$index]="$copy/${files[$index]}"
    done
    work="$copy"
fi

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

# The bench goes first so that its timescale covers the RTL
status=0
iverilog -g2012 -s dte_xcheck_tb -o "$work/xcheck.vvp" \
    tb/dte_xcheck_tb.sv rtl/models/*.sv tb/cells/*.sv "${files[@]}" \
    >"$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    cat "$work/compile.log"
    echo "XCHECK FAIL: iverilog exited with $status"
    exit 1
fi

timeout 300 vvp -n "$work/xcheck.vvp" >"$work/run.log" 2>&1 || status=$?
grep -E '^(xcheck|XCHECK)' "$work/run.log" || true

verdict=fail
if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$work/run.log" && ! grep -q '^XCHECK FAIL' "$work/run.log"; then
    verdict=pass
fi

if [ "$mode" = selftest ]; then
    if [ "$verdict" = fail ]; then
        echo "XCHECK SELFTEST PASS: the check failed on the copy without reset synchronizer resets"
        exit 0
    fi
    echo "XCHECK SELFTEST FAIL: the check passed on the copy without reset synchronizer resets"
    exit 1
fi

if [ "$verdict" = fail ]; then
    [ "$status" -ne 0 ] && echo "XCHECK FAIL: vvp exited with $status (124 is the time-out)"
    grep -q '^XCHECK' "$work/run.log" || echo "XCHECK FAIL: the run printed no verdict"
    exit 1
fi

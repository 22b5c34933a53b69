#!/usr/bin/env bash
# =============================================================================
# lint.sh
# Verilator lint of the RTL named in design.json
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#files[@]}" -eq 0 ]; then
    echo "lint: design.json names no RTL file"
    exit 1
fi

# Macro models and the clock-gate cell model stand in for kit views during lint.
verilator --lint-only -Wall --top-module dte \
    rtl/models/*.sv tb/cells/*.sv "${files[@]}"
echo "lint: PASS (${#files[@]} files)"

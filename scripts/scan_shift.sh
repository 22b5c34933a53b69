#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh
# Scan shift simulation of the final netlist
# =============================================================================

# Usage: scripts/scan_shift.sh NETLIST CHAIN_REPORT [--selftest]
# The netlist is simulated in Icarus with cell models written from the
# kit's Liberty functions, the project's clock gate and SRAM models. With
# --selftest, the scan inputs of two flops in different chains are swapped
# in a copy of the netlist, and the flush must then fail.

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
report=${2:-}
mode=check
if [ "${3:-}" = --selftest ]; then
    mode=selftest
elif [ -n "${3:-}" ]; then
    echo "usage: scripts/scan_shift.sh NETLIST CHAIN_REPORT [--selftest]"
    exit 2
fi

work=build/scan
mkdir -p "$work"

for tool in iverilog vvp yosys python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL scan_shift: $tool not found"
        exit 1
    fi
done
for file in "$netlist" "$report"; do
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "FAIL scan_shift: no file '$file'"
        exit 1
    fi
done

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's Verilog models are RVT only, so the LVT and SLVT cells are
# written from their Liberty functions. The clock gate has no function
# there and takes the project's model.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=$(ls "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib*)
yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $(echo $libraries); write_verilog -noattr $work/cells.v"

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

awk '$1 == "chain" && NF == 6 { print $2, $4 }' "$report" > "$work/chains.txt"
chains=$(wc -l < "$work/chains.txt")
longest=$(sort -k2 -n "$work/chains.txt" | tail -n 1 | cut -d' ' -f2)
ports=$(grep -oE 'input +\[([0-9]+):0\] +scan_in' "$netlist" | grep -oE '[0-9]+' | head -n 1)
if [ "$chains" -eq 0 ] || [ -z "$ports" ] || [ "$chains" -ne $((ports + 1)) ]; then
    echo "FAIL scan_shift: $chains chains in $report for scan ports [${ports:-?}:0] of the netlist"
    exit 1
fi

# -----------------------------------------------------------------------------
# Broken copy for the self-test
# -----------------------------------------------------------------------------

if [ "$mode" = selftest ]; then
    python3 - "$netlist" "$report" "$work/swapped.v" << 'EOF'
import re, sys
netlist, report, out = sys.argv[1:]
members, chain = {}, None
for line in open(report):
    if line.startswith("chain ") and len(line.split()) == 2:
        chain = int(line.split()[1])
        members[chain] = []
    elif chain is not None and line.startswith("  "):
        members[chain].append(line.strip().replace("\\", ""))
first, second = sorted(members)[:2]
names = [members[first][10], members[second][20]]
text = open(netlist).read()
found = []
for name in names:
    pattern = re.compile(r"\\" + re.escape(name) + r"\s+\((.*?)\);", re.S)
    match = pattern.search(text)
    si = re.search(r"\.SI\(([^()]*)\)", match.group(1)) if match else None
    if not si:
        sys.exit(f"selftest: no SI connection of {name}")
    found.append((match.start(1) + si.start(1), match.start(1) + si.end(1), si.group(1)))
(a0, a1, a), (b0, b1, b) = sorted(found)
text = text[:a0] + b + text[a1:b0] + a + text[b1:]
open(out, "w").write(text)
print(f"selftest: SI of {names[0]} and {names[1]} swapped")
EOF
    netlist=$work/swapped.v
fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.MAX_LENGTH="$longest" \
    tb/scan_shift_tb.sv "$netlist" "$work/cells.v" tb/cells/ICGx1_ASAP7_75t_L.sv tb/scan_shift_cells.sv \
    rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_128x64.sv \
    > "$work/compile.log" 2>&1 || { echo "FAIL scan_shift: compile failed (see $work/compile.log)"; tail -n 5 "$work/compile.log"; exit 1; }

vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1 || true
grep -E '^(PASS|FAIL) ' "$work/run.log" || true

if [ "$mode" = selftest ]; then
    if grep -q '^scan_shift: FAIL' "$work/run.log"; then
        echo "scan_shift selftest: PASS (the swapped chains failed)"
        exit 0
    fi
    echo "scan_shift selftest: FAIL (the swapped chains were not caught)"
    exit 1
fi

if grep -q '^scan_shift: PASS' "$work/run.log" && ! grep -q '^FAIL ' "$work/run.log"; then
    grep '^scan_shift: PASS' "$work/run.log"
    exit 0
fi
grep '^scan_shift: FAIL' "$work/run.log" || echo "scan_shift: FAIL (no result in $work/run.log)"
exit 1

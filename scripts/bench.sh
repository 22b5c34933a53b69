#!/usr/bin/env bash
# =============================================================================
# bench.sh
# Build the testbench once with Verilator and run every run
# =============================================================================
#
# Usage: scripts/bench.sh [test ...]
# With no argument every run of design.json is made; a name such as errors
# selects the runs whose plusargs hold +test=errors. BENCH_OUT moves the build
# and logs out of build/bench.

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Sources and runs
# -----------------------------------------------------------------------------

# One line each: RTL files, bench files, run plusargs (tab separated), period
listing=$(python3 - <<'EOF'
import glob, json, os, sys

design = {}
if os.path.exists("design.json"):
    with open("design.json") as handle:
        design = json.load(handle)

rtl = design.get("files") or sorted(glob.glob("rtl/*.sv"))
models = sorted(glob.glob("rtl/models/*.sv")) + sorted(glob.glob("tb/cells/*.sv"))
bench = design.get("bench") or {}
bench_files = bench.get("files") or ["tb/dte_model.sv", "tb/dte_tb.sv"]
runs = bench.get("plusargs") or [
    "+test=workload", "+test=adjacent", "+test=mixed", "+test=min_rtt",
    "+test=bank_aim", "+test=jobs16", "+test=small", "+test=errors",
    "+test=backpressure", "+test=ahb", "+test=core_reset", "+test=fabric_reset"]
clocks = design.get("clocks") or [{"period_ns": 0.8888}]
period = clocks[0].get("period_ns") or 0.8888

print(" ".join(models + rtl))
print(" ".join(bench_files))
print("\t".join(runs))
print(period)
EOF
) || { echo "bench: cannot read design.json"; exit 2; }

sources=$(sed -n 1p <<<"$listing")
bench_files=$(sed -n 2p <<<"$listing")
IFS=$'\t' read -r -a runs <<<"$(sed -n 3p <<<"$listing")"
period=$(sed -n 4p <<<"$listing")

missing=0
for file in $sources $bench_files; do
  if [ ! -f "$file" ]; then
    echo "bench: missing source $file"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || { echo "0 passed, ${#runs[@]} failed"; exit 1; }

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 --top-module dte_tb -Wno-fatal \
       --Mdir "$out/obj" -o dte_tb $sources $bench_files >"$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

passed=0
failed=0
start_all=$(date +%s.%N)

for plusargs in "${runs[@]}"; do
  if [ "$#" -gt 0 ]; then
    wanted=0
    for name in "$@"; do
      case " $plusargs " in *" +test=$name "*) wanted=1 ;; esac
    done
    [ "$wanted" -eq 1 ] || continue
  fi

  name=$(sed -e 's/^+//' -e 's/ +/,/g' <<<"$plusargs")
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/dte_tb" $plusargs +period_ns="$period" >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
       && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$verdict" ] || verdict="BENCH FAIL no verdict (exit $status)"
  fi
  printf '%-16s %-6.2fs %s\n' "$name" "$seconds" "$verdict"
  grep -E '^FIGURE' "$log" | grep -v -E '^FIGURE (cycles|window_)' | sed 's/^/                         /'
done

total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

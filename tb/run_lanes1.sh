#!/bin/sh
# ==============================================================================
# run_lanes1.sh
# Builds and runs the one-lane top-level test
# ==============================================================================

set -eu
cd "$(dirname "$0")/.."
work=${BENCH_BUILD:-build/tb}/lanes1
mkdir -p "$work"

# Build
sh tb/build_bench.sh olingo_sre_lanes1_tb "$work"

# Run
log="$work/run.log"
"$work/obj/Volingo_sre_lanes1_tb" +verilator+seed+1 +period_ns=0.714 > "$log" 2>&1 || true
last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q '%Error\|%Fatal\|BENCH FAIL' "$log"; then
  echo "lanes1 pass"
else
  grep -m 3 '^ERROR' "$log" | cut -c 1-240
  echo "lanes1 FAIL, see $log"
  exit 1
fi

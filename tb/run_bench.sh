#!/bin/sh
# ==============================================================================
# run_bench.sh
# Builds the testbench and runs every bench run
# ==============================================================================

# Sources and runs are taken from design.json, or from the file that
# DESIGN_JSON names. Arguments are added to every run.
# BENCH_BUILD moves the build folder from build/tb.

set -eu
cd "$(dirname "$0")/.."
work=${BENCH_BUILD:-build/tb}/bench
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

sh tb/build_bench.sh olingo_sre_tb "$work"

python3 - > "$work/runs.txt" <<'EOF'
import json, os
for plusargs in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["plusargs"]:
    print(plusargs)
EOF

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if "$work/obj/Volingo_sre_tb" +verilator+seed+1 $plusargs "$@" +period_ns=0.714 > "$log" 2>&1; then
    status=0
  else
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '%Error\|%Fatal\|BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  figure=$(grep -m 1 '^FIGURE cycles_per_ue' "$log" | cut -d' ' -f3 || true)
  printf '%-30s %-4s %6.2f s %s\n' "$name" "$verdict" "$seconds" "${figure:+cycles_per_ue $figure}"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 '^ERROR' "$log" | cut -c 1-240 | sed 's/^/    /'
  fi
done < "$work/runs.txt"
printf 'all runs %.2f s, logs in %s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$work"

exit "$failed"

#!/bin/sh
# ==============================================================================
# run_bench_bad.sh
# Expects the bench to catch a lost beat and report
# ==============================================================================

set -eu
cd "$(dirname "$0")/.."
root=$(pwd)
work=${BENCH_BUILD:-build/tb}/bench_bad
mkdir -p "$work/cases"

# Build
sh tb/build_bench.sh olingo_sre_tb "$work"

# Bad case
# Matrix beat 1500 and report 2 are written twice into the expected data and
# the last of each is dropped, so the counts still agree. The block then
# appears to skip one beat and one report.
python3 - "$root/tests/cases" "$work/cases" <<'EOF'
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
for suffix in ("cnt", "in"):
    shutil.copy(f"{source}/backpressure.{suffix}.hex", f"{target}/backpressure.{suffix}.hex")
for suffix, index in (("mat", 1500), ("rpt", 2)):
    lines = open(f"{source}/backpressure.{suffix}.hex").read().splitlines()
    data = [line for line in lines if line and not line.startswith("//")]
    data = data[:index + 1] + data[index:-1]
    with open(f"{target}/backpressure.{suffix}.hex", "w") as output:
        output.write("\n".join(data) + "\n")
EOF

# Run
log="$work/run.log"
"$work/obj/Volingo_sre_tb" +verilator+seed+1 +test=backpressure +seed=1 "+cases=$work/cases" \
  +period_ns=0.714 > "$log" 2>&1 || true

# Verdict
if grep -q '^BENCH FAIL$' "$log" && ! grep -q '^BENCH PASS' "$log" \
    && grep -q '^ERROR: .*matrix beat 1501, .* was lost' "$log" \
    && grep -q '^ERROR: .*report 3, .* was lost' "$log" \
    && grep -q '^m_axis_mat: .* 1 lost' "$log" \
    && grep -q '^m_axis_rpt: .* 1 lost' "$log"; then
  echo "bench-bad pass: the lost beat and report were caught"
else
  grep -m 5 '^ERROR\|^m_axis' "$log" | cut -c 1-240
  echo "bench-bad FAIL: the bench did not report the lost beat and report, see $log"
  exit 1
fi

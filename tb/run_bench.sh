#!/bin/sh
# ==============================================================================
# run_bench.sh
# Builds the testbench and runs every bench run
# ==============================================================================

# Sources and runs are taken from design.json. Arguments are added to every run.

set -eu
cd "$(dirname "$0")/.."
root=$(pwd)
work=build/tb/bench
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

python3 - > "$work/sources.txt" <<'EOF'
import json
design = json.load(open("design.json"))
for path in design["files"]:
    print(path)
EOF
python3 - > "$work/runs.txt" <<'EOF'
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)
EOF

# The platform models the clock gate in its RVT flavour only, so the LVT cell
# that the RTL instantiates is mapped onto it here, outside the repository.
cat > "$work/clock_gate_lvt.v" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
EOF
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cell_models" || { echo "missing $cell_models"; exit 1; }

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# shellcheck disable=SC2046
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j 8 --top-module olingo_sre_tb -Mdir "$work/obj" \
      $(cat "$work/sources.txt") sim/fakeram_256x128.v sim/fakeram_256x64.v \
      "$work/clock_gate_lvt.v" -v "$cell_models" \
      tb/sre_tb_sink.sv tb/sre_tb_monitor.sv tb/sre_tb_harness.sv tb/olingo_sre_tb.sv \
      > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log" || tail -5 "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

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
printf 'all runs %.2f s, logs in %s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$root/$work"

exit "$failed"

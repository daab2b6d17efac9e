#!/bin/sh
# ==============================================================================
# run_lanes1.sh
# Builds and runs the one-lane top-level test
# ==============================================================================

set -eu
cd "$(dirname "$0")/.."
work=build/tb/lanes1
mkdir -p "$work"

# Sources
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform models the clock gate in its RVT flavour only, so the LVT cell
# that the RTL instantiates is mapped onto it here, outside the repository.
cat > "$work/clock_gate_lvt.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
MODEL
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cell_models" || { echo "missing $cell_models"; exit 1; }

# Build
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j 8 --top-module olingo_sre_lanes1_tb -Mdir "$work/obj" \
      $sources sim/fakeram_256x128.v sim/fakeram_256x64.v \
      "$work/clock_gate_lvt.v" -v "$cell_models" \
      tb/sre_tb_sink.sv tb/sre_tb_monitor.sv tb/sre_tb_harness.sv tb/olingo_sre_lanes1_tb.sv \
      > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log" || tail -5 "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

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

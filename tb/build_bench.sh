#!/bin/sh
# ==============================================================================
# build_bench.sh
# Builds one testbench top in Verilator
# ==============================================================================

# Usage: tb/build_bench.sh TOP WORK. The top is tb/TOP.sv, and the binary is
# WORK/obj/VTOP. THREADS sets the compile jobs (8 by default).

set -eu
cd "$(dirname "$0")/.."
top=$1
work=$2
mkdir -p "$work"

# Sources
python3 - > "$work/sources.txt" <<'SCRIPT'
import json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
for path in design["files"]:
    print(path)
SCRIPT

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
# shellcheck disable=SC2046
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j "${THREADS:-8}" --top-module "$top" -Mdir "$work/obj" \
      $(cat "$work/sources.txt") sim/fakeram_256x128.v sim/fakeram_256x64.v \
      "$work/clock_gate_lvt.v" -v "$cell_models" \
      tb/sre_tb_sink.sv tb/sre_tb_monitor.sv tb/sre_tb_harness.sv "tb/$top.sv" \
      > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log" || tail -5 "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

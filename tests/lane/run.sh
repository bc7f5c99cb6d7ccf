#!/bin/sh
# lane unit test: full issue rate, four subbands in flight, eigenvalues against the reference model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=${1:-$root/tests/cases/lane_cases.hex}
mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module msel_lane_tb -Mdir "$build/obj" -o msel_lane_tb \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/rtl/msel_sram_tp256x32.sv" "$root/rtl/msel_lane_kinv.sv" "$root/rtl/msel_lane_xy.sv" \
  "$root/rtl/msel_lane_prestep.sv" "$root/rtl/msel_lane.sv" "$root/tests/lane/msel_lane_tb.sv" > "$build/compile.log" 2>&1 \
  || { cat "$build/compile.log"; exit 1; }
cd "$root"
"$build/obj/msel_lane_tb" +cases="$cases"

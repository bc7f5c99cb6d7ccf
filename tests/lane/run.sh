#!/bin/sh
# lane unit test (full issue rate, four subbands in flight, eigenvalues against the reference model),
# then the eigen engine with the lane count given (default 2) on 64 subbands, twice
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=${CASES:-$root/tests/cases/lane_cases.hex}
engine_cases=${ENGINE_CASES:-$root/tests/cases/lane_engine_cases.hex}
lanes=${LANES:-2}
mkdir -p "$build"

compile() {
  top=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --top-module "$top" -Mdir "$build/$top" -o "$top" "$@" \
    "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/rtl/msel_sram_tp256x32.sv" "$root/rtl/msel_lane_kinv.sv" "$root/rtl/msel_lane_xy.sv" \
    "$root/rtl/msel_lane_prestep.sv" "$root/rtl/msel_lane.sv" "$root/rtl/msel_eig.sv" \
    "$root/tests/lane/$top.sv" > "$build/$top.log" 2>&1 || { cat "$build/$top.log"; exit 1; }
}

compile msel_lane_tb
compile msel_eig_tb -GLANES="$lanes"
cd "$root"
"$build/msel_lane_tb/msel_lane_tb" +cases="$cases"
"$build/msel_eig_tb/msel_eig_tb" +engine_cases="$engine_cases"

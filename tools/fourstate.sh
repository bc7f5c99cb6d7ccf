#!/bin/bash
# Four-state simulation of msel_top with Poppy: no control output may be unknown after reset.
# Usage: tools/fourstate.sh [RTL files...]   (default rtl/*.sv), run from the project root.
set -u
cd "$(dirname "$0")/.."

if ! command -v poppy >/dev/null; then
  echo "FOURSTATE FAIL: poppy not found"
  exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/fourstate
mkdir -p $work
rtl=("$@")
if [ ${#rtl[@]} -eq 0 ]; then
  rtl=(rtl/*.sv)
fi

{
  printf '%s\n' "${rtl[@]}"
  echo tb/msel_fourstate_tb.sv
  echo $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  echo $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
} > $work/files.f

poppy sim -f $work/files.f --top msel_fourstate_tb --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  --threads 4 --build-threads 4 --cache $work/cache --seed 1 > $work/sim.log 2>&1
status=$?
tail -n 5 $work/sim.log

if [ $status -ne 0 ] || ! grep -q "^no unknown control output" $work/sim.log; then
  echo "FOURSTATE FAIL: see $work/sim.log"
  exit 1
fi
echo "FOURSTATE PASS"

#!/bin/sh
# Smoke test of msel_top: lint, elaboration, register access and one subband to a decision.
#   tests/smoke/run.sh        lint, elaborate and run; fails on any warning, error or mismatch
#   tests/smoke/run.sh bad    run with a corrupted expected decision; passes only if the test fails
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/smoke}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

models="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
for file in $models $libs; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file" >&2
    exit 1
  fi
done
for tool in verilator yosys python3; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

rtl=$(ls "$root"/rtl/msel_*.sv)
mkdir -p "$build"

if [ "${1:-}" = bad ]; then
  python3 "$root/tests/cases/gen_smoke_case.py" --corrupt --out "$build/bad.hex"
  case_file=$build/bad.hex
else
  case_file=$root/tests/cases/smoke_subband.hex

  verilator --lint-only -Wall --timing -DFUNCTIONAL --top-module msel_top \
    $(ls "$root"/tests/*/lint.vlt) $rtl $models > "$build/lint.log" 2>&1 \
    || { grep '^%' "$build/lint.log" >&2; echo "FAIL: lint" >&2; exit 1; }
  echo "PASS: lint"

  {
    for lib in $libs; do
      echo "read_liberty -lib $lib"
    done
    echo "read_slang --top msel_top $(echo $rtl)"
    echo "hierarchy -check -top msel_top"
  } > "$build/elaborate.ys"
  timeout 1200 yosys -q -s "$build/elaborate.ys" > "$build/elaborate.log" 2>&1 \
    || { tail -20 "$build/elaborate.log" >&2; echo "FAIL: elaboration" >&2; exit 1; }
  echo "PASS: elaboration"
fi

verilator --binary --timing -j 4 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tb_smoke -Mdir "$build/obj" -o tb_smoke \
  "$root/tests/smoke/tb_smoke.sv" $rtl $models > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log" >&2; echo "FAIL: build" >&2; exit 1; }

set +e
timeout 600 "$build/obj/tb_smoke" +case="$case_file" > "$build/run.log" 2>&1
status=$?
set -e
grep -E '^(PASS|FAIL|decision)' "$build/run.log" || true
passed=0
if [ $status -eq 0 ] && grep -q '^PASS smoke' "$build/run.log"; then
  passed=1
fi

if [ "${1:-}" = bad ]; then
  if [ $passed -eq 1 ]; then
    echo "FAIL: the smoke test passed a corrupted case" >&2
    exit 1
  fi
  echo "PASS: the smoke test rejected the corrupted case"
  exit 0
fi
[ $passed -eq 1 ] || exit 1

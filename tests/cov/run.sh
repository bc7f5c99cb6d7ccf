#!/bin/sh
# Unit test of the ingest and the covariance update against the reference model.
#   tests/cov/run.sh        run every cov_*.hex case, fail on any mismatch
#   tests/cov/run.sh bad    run a case with one flipped expected value; passes only if the bench fails
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/cov}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file" >&2
    exit 1
  fi
done
command -v verilator >/dev/null || { echo "FAIL: verilator not found" >&2; exit 1; }

mkdir -p "$build"
verilator --binary --timing -j 4 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_cov -Mdir "$build/obj" -o tb_cov \
  "$root/tests/cov/tb_cov.sv" \
  "$root/rtl/msel_ingest.sv" "$root/rtl/msel_cov.sv" "$root/rtl/msel_cov_bank.sv" \
  "$root/rtl/msel_cov_column.sv" "$root/rtl/msel_cov_fold.sv" "$root/rtl/msel_cov_lfsr.sv" \
  "$root/rtl/msel_sram_sp64x64.sv" \
  "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log" >&2; echo "FAIL: build" >&2; exit 1; }

if [ "${1:-}" = bad ]; then
  python3 "$root/tests/cases/gen_cov_cases.py" --only sync --corrupt --out "$build/bad" >/dev/null
  if timeout 120 "$build/obj/tb_cov" +case="$build/bad/cov_sync.hex"; then
    echo "FAIL: the bench passed a corrupted case" >&2
    exit 1
  fi
  echo "PASS: the bench rejected the corrupted case"
  exit 0
fi

cases=$(ls "$root"/tests/cases/cov_*.hex)
for case in $cases; do
  timeout 120 "$build/obj/tb_cov" +case="$case"
done

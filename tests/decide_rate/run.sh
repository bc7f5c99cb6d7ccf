#!/bin/sh
# Unit test of the rate and threshold decisions of msel_decide, with eco/rate/rtl.patch applied to a copy of
# rtl/, against the reference model.
#   tests/decide_rate/run.sh        run the generated decision sequence, fail on any mismatch
#   tests/decide_rate/run.sh bad    run it with one flipped expected mode; passes only if the bench fails
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/decide_rate}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/eco/rate/rtl.patch" "$root/eco/rate/msel_rate_table.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file" >&2
    exit 1
  fi
done
for tool in verilator python3 patch; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# patched copy of the sources
rm -rf "$build/src"
mkdir -p "$build/src"
cp -r "$root/rtl" "$build/src/"
patch -p1 --batch --forward -d "$build/src" < "$root/eco/rate/rtl.patch" > "$build/patch.log" 2>&1 \
  || { cat "$build/patch.log" >&2; echo "FAIL: patch" >&2; exit 1; }
cp "$root/eco/rate/msel_rate_table.sv" "$build/src/rtl/"
rtl=$build/src/rtl

verilator --binary --timing -j 4 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_decide_rate -Mdir "$build/obj" -o tb_decide_rate \
  "$root/tests/decide_rate/tb_decide_rate.sv" \
  "$rtl/msel_decide.sv" "$rtl/msel_rate_table.sv" "$rtl/msel_sram_sp64x64.sv" \
  "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log" >&2; echo "FAIL: build" >&2; exit 1; }

if [ "${1:-}" = bad ]; then
  python3 "$root/tests/cases/gen_decide_rate_cases.py" --corrupt --out "$build/bad.hex" >/dev/null
  case_file=$build/bad.hex
else
  python3 "$root/tests/cases/gen_decide_rate_cases.py" --out "$build/decide_rate.hex"
  case_file=$build/decide_rate.hex
fi

set +e
timeout 300 "$build/obj/tb_decide_rate" +case="$case_file" > "$build/run.log" 2>&1
status=$?
set -e
grep -E '^(PASS|FAIL)' "$build/run.log" || true
passed=0
if [ $status -eq 0 ] && grep -q '^PASS decide_rate' "$build/run.log"; then
  passed=1
fi

if [ "${1:-}" = bad ]; then
  if [ $passed -eq 1 ]; then
    echo "FAIL: the bench passed a corrupted sequence" >&2
    exit 1
  fi
  echo "PASS: the bench rejected the corrupted sequence"
  exit 0
fi
[ $passed -eq 1 ] || exit 1

#!/usr/bin/env bash
# Top-level line-end and table-reset tests: run.sh WORK_FOLDER [RTL_FOLDER] [PLUSARGS...]
set -euo pipefail

fail() {
  echo "TOP FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh WORK_FOLDER [RTL_FOLDER] [PLUSARGS...]"
work=$1
rtl=${2:-rtl}
plusargs=("${@:3}")
here=$(dirname "$0")
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no cell models in $cells"
[ -f "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ] || fail "no SRAM model in $sram"
[ -f "$rtl/edg_pkg.sv" ] || fail "no edg_pkg.sv in $rtl"

test=lines
for arg in "${plusargs[@]}"; do
  case $arg in
    +test=*) test=${arg#+test=} ;;
  esac
done
mkdir -p "$work"
rm -f "$work/sim_$test.log"

# Build once per set of sources, so that the cases of one RTL folder share it
sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl/edg_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/edg_pkg.sv" ] || sources+=("$file")
done
sources+=("$here/top_tb.sv")
stamp=$(cat "$0" "${sources[@]}" | sha256sum | cut -d" " -f1)
if [ ! -x "$work/obj/Vtop_tb" ] || [ "$(cat "$work/build.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj" "$work/build.stamp"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps --top-module top_tb -j 3 -Wno-SPECIFYIGN \
      -Wno-fatal -DFUNCTIONAL --Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -m 3 '%Error' "$work/build.log" || tail -n 5 "$work/build.log"
    fail "build error, see $work/build.log"
  fi
  echo "$stamp" > "$work/build.stamp"
fi

# Cases from the model, then the run with a time limit
python3 "$here/gen_lines.py" --rtl "$rtl" --out "$work/lines.txt" || fail "the model could not write the cases"
status=0
timeout 300 "$work/obj/Vtop_tb" +lines="$work/lines.txt" "${plusargs[@]}" > "$work/sim_$test.log" 2>&1 || status=$?
grep -E '^(run|error|table_reset|all cases|[0-9]+ errors)|: (lanes|camera)' "$work/sim_$test.log" || true

# Verdict
reason=$(grep -m 1 '^error: ' "$work/sim_$test.log" | sed 's/^error: //' || true)
[ -n "$reason" ] || reason=$(grep -m 1 -E 'Assertion failed|%Error' "$work/sim_$test.log" || true)
[ -z "$reason" ] || fail "$test: $reason"
[ "$status" -eq 0 ] || fail "$test: simulator exit $status"
grep -q '^all cases passed' "$work/sim_$test.log" || fail "$test: the testbench did not finish"
echo "TOP PASS: $test"

#!/usr/bin/env bash
# Peak stage unit test: run.sh WORK_FOLDER [RTL_FOLDER] [PLUSARGS...]
set -euo pipefail

fail() {
  echo "PEAK FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh WORK_FOLDER [RTL_FOLDER] [PLUSARGS...]"
work=$1
rtl=${2:-rtl}
plusargs=("${@:3}")
here=$(dirname "$0")

mkdir -p "$work"
rm -rf "$work/obj" "$work/build.log" "$work/sim.log"

# Build
if ! verilator --binary --timing --assert --timescale 1ns/1ps --top-module peak_tb -j 2 \
    --Mdir "$work/obj" "$rtl/edg_pkg.sv" "$rtl/edg_peak.sv" "$here/peak_tb.sv" > "$work/build.log" 2>&1; then
  grep -m 3 '%Error' "$work/build.log" || tail -n 5 "$work/build.log"
  fail "build error, see $work/build.log"
fi

# Run, with a time limit in case the clock never stops
status=0
timeout 120 "$work/obj/Vpeak_tb" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(case|all cases|error)' "$work/sim.log" || true

# Verdict
reason=$(grep -m 1 '^error: ' "$work/sim.log" | sed 's/^error: //' || true)
[ -n "$reason" ] || reason=$(grep -m 1 -E 'Assertion failed|%Error' "$work/sim.log" || true)
[ -z "$reason" ] || fail "$reason"
[ "$status" -eq 0 ] || fail "simulator exit $status"
grep -q '^all cases passed' "$work/sim.log" || fail "the testbench did not finish"
echo "PEAK PASS"

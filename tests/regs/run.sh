#!/usr/bin/env bash
# Camera register unit test: run.sh WORK_FOLDER [RTL_FOLDER] [PLUSARGS...]
set -euo pipefail

fail() {
  echo "REGS FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh WORK_FOLDER [RTL_FOLDER] [PLUSARGS...]"
work=$1
rtl=${2:-rtl}
plusargs=("${@:3}")
here=$(dirname "$0")
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no cell models in $cells"

mkdir -p "$work"
rm -rf "$work/obj" "$work/build.log" "$work/sim.log"

# Build
if ! verilator --binary --timing --assert --timescale 1ns/1ps --top-module regs_camera_tb -j 2 -Wno-SPECIFYIGN \
    --Mdir "$work/obj" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$rtl/edg_pkg.sv" "$rtl/clock_gate.sv" \
    "$rtl/edg_regs_counter.sv" "$rtl/edg_regs_camera.sv" "$here/regs_camera_tb.sv" > "$work/build.log" 2>&1; then
  grep -m 3 '%Error' "$work/build.log" || tail -n 5 "$work/build.log"
  fail "build error, see $work/build.log"
fi

# Run, with a time limit in case the clock never stops
status=0
timeout 120 "$work/obj/Vregs_camera_tb" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(case|all cases|error)' "$work/sim.log" || true

# Verdict
reason=$(grep -m 1 '^error: ' "$work/sim.log" | sed 's/^error: //' || true)
[ -n "$reason" ] || reason=$(grep -m 1 -E 'Assertion failed|%Error' "$work/sim.log" || true)
[ -z "$reason" ] || fail "$reason"
[ "$status" -eq 0 ] || fail "simulator exit $status"
grep -q '^all cases passed' "$work/sim.log" || fail "the testbench did not finish"
echo "REGS PASS"

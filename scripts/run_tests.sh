#!/usr/bin/env bash
# Project test suite: every step runs, and the suite fails if any step fails
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/tests
threads="${THREADS:-8}"
build="${BUILD:-build/kutno_edg}"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# A step that must fail, with the line that says why
must_fail() {
  local expected=$1
  shift
  if "$@"; then
    echo "the bad input passed"
    return 1
  fi
  grep -q -- "$expected" build/tests/last_bad.log || { echo "no '$expected' in the output"; return 1; }
}

bad() {
  "$@" > build/tests/last_bad.log 2>&1
}

# A copy of rtl/ in build/tests/NAME/rtl with one fault put back: faulty_rtl NAME SED FILE CHECK
faulty_rtl() {
  local copy=build/tests/$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "$2" "$copy/rtl/$3"
  grep -q -- "$4" "$copy/rtl/$3" || { echo "the fault was not applied"; return 1; }
}

# Sign-off groups that need only the sources
step signoff_function signoff run signoff/kutno_edg.toml --only lock,design,bench,coverage,mutants \
  -j "$threads" --out build/signoff/kutno_edg.function

# Reference model
step model python3 -m pytest -q model

# Flow through global placement with its own checks and the early sign-off run
step flow_placed make ci THREADS=4 BUILD="$build"

# Four-state reset check on the synthesized netlist, and the same run without reset
step four_state python3 scripts/four_state.py --netlist "$build/1_synth.v" --work build/tests/four_state
step four_state_bad must_fail "FOURSTATE FAIL" bad python3 scripts/four_state.py \
  --netlist "$build/1_synth.v" --work build/tests/four_state_bad +skip_reset

# The floorplan and slice checks on their bad fixtures
lefs=()
for lef in sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist; do
  lefs+=(--lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/$lef.lef")
done

floorplan_bad() {
  bad python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/kutno_edg.def "${lefs[@]}" && return 1
  local rule
  while read -r rule; do
    grep -q "^FAIL $rule:" build/tests/last_bad.log || { echo "rule '$rule' did not fail"; return 1; }
  done < tests/cases/floorplan_bad/expected_failures.txt
}
step floorplan_bad floorplan_bad
step slices_bad must_fail "FAIL slices" bad python3 scripts/check_slices.py \
  --sites tests/cases/slices_bad/slice_sites.tsv --def tests/cases/slices_bad/kutno_edg.def "${lefs[@]}"

# The floorplan's pins in the team's order, and an order with two pins swapped
step pin_order python3 scripts/pin_table.py --db "$build/2_floorplan.odb" --order flow/kutno_edg/pin_order.txt
step pin_order_bad must_fail "PIN ORDER FAIL" bad python3 scripts/pin_table.py --db "$build/2_floorplan.odb" \
  --order tests/cases/pin_order_swapped.txt

# No timing exception on the slice registers of the placed database in either mode, and a
# multicycle path added on one of them
slice_paths() {
  local mode
  for mode in func shift; do
    env BUILD_DIR="$build" FLOW_THREADS=1 MODE=$mode DATABASE="$build/3_1_place_gp.odb" \
      SITES="$build/slice_sites.tsv" "$@" openroad -exit -no_init -threads 1 scripts/check_slice_paths.tcl || return 1
  done
}
step slice_paths slice_paths
step slice_paths_bad must_fail "set_multicycle_path at .* names the slice register" bad slice_paths \
  EXTRA_SDC=tests/cases/slice_paths_bad/multicycle.sdc

# The candidate queue's unit test, and the same test with bank 0 freeing its head one read late
step cand_queue tests/cand_queue/run.sh build/tests/cand_queue rtl
cand_queue_bad() {
  faulty_rtl cand_queue_bad "s/(read_bank == 1'(bank))/((bank == 0) ? (read_bank != 1'(bank)) : (read_bank == 1'(bank)))/" \
    edg_cand_queue.sv "read_bank != 1'(bank)" || return 1
  tests/cand_queue/run.sh build/tests/cand_queue_bad/work build/tests/cand_queue_bad/rtl
}
step cand_queue_bad must_fail "CAND QUEUE FAIL: .*Assertion failed" bad cand_queue_bad

# The peak stage's unit test, and the same test with a waiting token's bank loaded only while no token waits
step peak tests/peak/run.sh build/tests/peak rtl
peak_bad() {
  faulty_rtl peak_bad "s/^\( *\)if (token_delayed) begin$/\1if (!token_delayed) begin/" edg_peak.sv \
    "^ *if (!token_delayed) begin$" || return 1
  tests/peak/run.sh build/tests/peak_bad/work build/tests/peak_bad/rtl
}
step peak_bad must_fail "PEAK FAIL: .*token pushed with bank" bad peak_bad

# The camera registers' unit test, then the same test with every staged write also loading C3,
# and with the shadow counter's gate closed for a step of 8
step regs tests/regs/run.sh build/tests/regs rtl
regs_bad() {
  faulty_rtl "regs_$1_bad" "$2" "$3" "$4" || return 1
  tests/regs/run.sh "build/tests/regs_$1_bad/work" "build/tests/regs_$1_bad/rtl" "${@:5}"
}
step regs_c3_bad must_fail "REGS FAIL: .*C3 read" bad regs_bad c3 \
  "s/^\( *\)end else if (accepted) begin$/&\n\1  staged.c3 <= write_data[17:0];/" edg_regs_camera.sv \
  "^ *staged.c3 <= write_data\[17:0\];"
step regs_step_bad must_fail "REGS FAIL: .*SHADOW_OVERFLOWS read" bad regs_bad step \
  "s/\.enable(step != 4'd0)/.enable({~step[3], step[2:0]} != 4'd0)/" edg_regs_counter.sv "~step\[3\]" +cases=c

# Line ends on every camera, where a line's last beat completes two kept edges and a one-beat line follows
# at once, then table writes with rst_n falling at each moment of the TABLE_DATA_HI transfer. Both runs
# share one build.
step top_lines tests/top/run.sh build/tests/top rtl +test=lines
step top_table_reset tests/top/run.sh build/tests/top rtl +test=table_reset +seed=1

# The same runs with a token that waits behind two edges but not behind another token, and with a table
# write acknowledged before the SRAM has taken it
top_bad() {
  faulty_rtl "top_$1_bad" "$2" "$3" "$4" || return 1
  tests/top/run.sh "build/tests/top_$1_bad/work" "build/tests/top_$1_bad/rtl" "${@:5}"
}
step top_lines_bad must_fail "TOP FAIL: lines: .*no record" bad top_bad lines \
  "s/token & ((kept == 2'd2) | token_waiting);/token \& (kept == 2'd2);/" edg_peak.sv \
  "token_delayed = token & (kept == 2'd2);" +test=lines
step top_table_reset_bad must_fail "TOP FAIL: table_reset: .*ended without apb_pslverr" bad top_bad table_reset \
  "s/^          if (table_issue) begin$/          if (table_read_low) begin/" edg_regs.sv \
  "^          if (table_read_low) begin$" +test=table_reset +seed=1

# No SRAM input but the enable may come from a register that rst_n clears, then the SRAM address
# cleared by rst_n again
step sram_pins python3 scripts/check_sram_pins.py --work build/tests/sram_pins
sram_pins_bad() {
  faulty_rtl sram_pins_bad "/^ *sram_address <= table_select/d; s/^\( *\)sram_enable <= 1'b0;/&\n\1sram_address <= '0;/; s/^\( *\)sram_enable <= table_select | read_request;/&\n\1sram_address <= table_select ? table_address : beat_index[10:2];/" \
    edg_ffc.sv "sram_address <= '0;" || return 1
  python3 scripts/check_sram_pins.py --rtl build/tests/sram_pins_bad/rtl --work build/tests/sram_pins_bad/work
}
step sram_pins_bad must_fail "FAIL .* A_ADDR from .*sram_address\[8:0\], cleared by rst_n" bad sram_pins_bad

# Power by group and unit on eleven rows taken from sign-off's power table of a release 1.0
# layout, and the same rows cut short
step power_report python3 scripts/power_report.py tests/power/instances.tsv
step power_report_bad must_fail "POWER REPORT FAIL: .*cannot parse" bad python3 scripts/power_report.py \
  tests/power/instances_cut.tsv

echo
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi

#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/reports/test}"
BUILD="${BUILD:-$ROOT/build}"
REPORT_DIR="${REPORT_DIR:-$ROOT/build/reports}"
SIGNOFF_DIR="${SIGNOFF_DIR:-$ROOT/build/signoff}"

cd "$ROOT"
rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"

# Each real input must pass, or the failures below prove nothing
expect_pass() {
  local case_name=$1
  local done_line=$2
  shift 2
  local log="$TEST_DIR/$case_name.log"
  if ! "$@" > "$log" 2>&1 || ! grep -q "^$done_line" "$log"; then
    cat "$log"
    echo "$case_name: the script fails on its real input, so its failures prove nothing"
    exit 1
  fi
  grep "^$done_line" "$log"
}

# Each bad input must fail its script with the named fault
expect_fault() {
  local case_name=$1
  local fault=$2
  shift 2
  local log="$TEST_DIR/$case_name.log"
  if "$@" > "$log" 2>&1; then
    cat "$log"
    echo "$case_name: the script passed a bad input"
    exit 1
  fi
  if ! grep -E "^FAIL .*$fault" "$log"; then
    cat "$log"
    echo "$case_name: no FAIL line for $fault"
    exit 1
  fi
}

budgets() {
  python3 scripts/port_budgets.py --level correlator_core --threads 4 "$@"
}

read_paths() {
  python3 scripts/sram_read_paths.py --level correlator_core --threads 4 "$@"
}

# A build folder with both final netlists and no SPEF
mkdir -p "$TEST_DIR/no_spef/correlator_core" "$TEST_DIR/no_spef/correlator_strip"
ln -s "$BUILD/correlator_core/6_final.v" "$TEST_DIR/no_spef/correlator_core/6_final.v"
ln -s "$BUILD/correlator_strip/6_final.v" "$TEST_DIR/no_spef/correlator_strip/6_final.v"

# PORT BUDGETS
expect_pass budgets_real "PORT BUDGETS WRITTEN" budgets --build "$BUILD" --modes func --out "$TEST_DIR/budgets_real"

expect_fault budgets_missing_spef "strip_func: missing .*correlator_strip/6_final_ss_100C_1v60.spef" \
  budgets --build "$TEST_DIR/no_spef" --out "$TEST_DIR/budgets_missing_spef"

# The strip netlist with its dump_shift port renamed
sed 's/dump_shift/dump_select/g' "$BUILD/correlator_strip/6_final.v" > "$TEST_DIR/renamed_port.v"
expect_fault budgets_renamed_port "the port dump_select\[[01]\] is in no port group" \
  budgets --build "$BUILD" --block-netlist "$TEST_DIR/renamed_port.v" --modes func --out "$TEST_DIR/budgets_renamed_port"

# The strip's constraints without the dump_shift budgets
cp -r constraints/correlator_strip "$TEST_DIR/no_dump_shift_budget"
cp constraints/port_reference.tcl "$TEST_DIR/"
grep -v "dump_shift" constraints/correlator_strip/common.tcl > "$TEST_DIR/no_dump_shift_budget/common.tcl"
expect_fault budgets_missing_budget "no set_input_delay -max on dump_shift\[[01]\]" \
  budgets --build "$BUILD" --strip-constraints "$TEST_DIR/no_dump_shift_budget" --modes func \
  --out "$TEST_DIR/budgets_missing_budget"

# SRAM READ PATHS
expect_pass read_paths_real "SRAM READ PATHS WRITTEN" read_paths --build "$BUILD" --corners ff \
  --out "$TEST_DIR/read_paths_real"

expect_fault read_paths_missing_spef "ss: missing .*_ss_100C_1v60.spef" \
  read_paths --build "$TEST_DIR/no_spef" --out "$TEST_DIR/read_paths_missing_spef"

# The top's own SPEF in place of the joined one: the nets across the strip
# pins are only partly annotated, and the session must stop
expect_fault read_paths_partial_annotation "partially annotated" \
  read_paths --build "$BUILD" --flat-spef "$BUILD/correlator_core/6_final_{corner}.spef" --corners ff \
  --out "$TEST_DIR/read_paths_partial_annotation"

# The top netlist with station 3's dout1 capture flops renamed, on their
# instance lines alone, so that their nets keep their names, and the joined
# SPEF at ff with the same instances renamed in its name map
sed -E '/^ *sky130_fd_sc_hd__[a-z0-9_]+ \\g_station\[3\]\.u_aligner\.dout1_word\[[0-9]+\]_reg /s/dout1_word\[/dout1_held[/' \
  "$BUILD/correlator_core/6_final.v" > "$TEST_DIR/renamed_capture.v"
sed -E 's/^(\*[0-9]+ g_station\\\[3\\\]\\\.u_aligner\\\.)dout1_word(\\\[[0-9]+\\\]_reg)$/\1dout1_held\2/' \
  "$BUILD/flat_parasitics/correlator_core_ff_n40C_1v95.spef" > "$TEST_DIR/renamed_capture_ff_n40C_1v95.spef"
expect_fault read_paths_renamed_capture "ff: station 3 dout1: no dout1_word capture flop" \
  read_paths --build "$BUILD" --netlist "$TEST_DIR/renamed_capture.v" --corners ff \
  --flat-spef "$TEST_DIR/renamed_capture_{corner}.spef" --out "$TEST_DIR/read_paths_renamed_capture"

# The kit's SRAM view, which has no output hold arc: the hold check would
# fall back on the falling-edge read arc
expect_fault read_paths_no_hold_arc "ff: dout[01] hold of station [0-7] is launched by the falling edge" \
  read_paths --build "$BUILD" --sram-lib "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  --corners ff --out "$TEST_DIR/read_paths_no_hold_arc"

# FLAT TIMING RECORD
# Broken copies of a flat_timing.py run made by make flat-timing-record
FLAT_RUN="$REPORT_DIR/flat_timing"
if [ ! -f "$FLAT_RUN/check.out" ] || [ ! -d "$FLAT_RUN/sessions" ]; then
  echo "no flat timing run in $FLAT_RUN: make flat-timing-record first"
  exit 1
fi
flat_copy() {
  rm -rf "$TEST_DIR/$1"
  mkdir -p "$TEST_DIR/$1"
  cp -r "$FLAT_RUN/sessions" "$FLAT_RUN/check.out" "$TEST_DIR/$1/"
}
record() {
  python3 scripts/flat_timing_report.py --check-dir "$TEST_DIR/$1/sessions" --check-output "$TEST_DIR/$1/check.out" \
    --out "$TEST_DIR/$1"
}

flat_copy flat_real
expect_pass flat_real "FLAT TIMING RECORD WRITTEN" record flat_real

flat_copy flat_missing_log
rm "$TEST_DIR/flat_missing_log/sessions/mbist_ff.log"
expect_fault flat_missing_log "missing .*mbist_ff.log" record flat_missing_log

flat_copy flat_cut_log
sed -i '/^TIMING REPORT END$/d' "$TEST_DIR/flat_cut_log/sessions/func_ss.log"
expect_fault flat_cut_log "func_ss.log has no end line" record flat_cut_log

flat_copy flat_unparsed
sed -i 's/^\(STREAM u_strip0>u_strip1_down HOLD slack\) [-0-9.]*/\1 n\/a/' "$TEST_DIR/flat_unparsed/sessions/func_ff.log"
expect_fault flat_unparsed "unparsed line STREAM u_strip0>u_strip1_down HOLD slack n/a" record flat_unparsed

flat_copy flat_session_fault
echo "FAIL func ss: session timed out" >> "$TEST_DIR/flat_session_fault/check.out"
expect_fault flat_session_fault "the flat timing run reported: func ss: session timed out" record flat_session_fault

# SIGN-OFF TIMING RECORD
# Broken copies of the sign-off runs' timing reports
signoff_copy() {
  rm -rf "$TEST_DIR/$1"
  for level in correlator_core correlator_strip; do
    mkdir -p "$TEST_DIR/$1/$level"
    cp "$SIGNOFF_DIR/$level/report.json" "$TEST_DIR/$1/$level/"
    for report in "$SIGNOFF_DIR/$level"/timing/*/*/setup.rpt "$SIGNOFF_DIR/$level"/timing/*/*/hold.rpt; do
      target="$TEST_DIR/$1/$level/${report#"$SIGNOFF_DIR/$level/"}"
      mkdir -p "$(dirname "$target")"
      cp "$report" "$target"
    done
  done
}
signoff_record() {
  python3 scripts/signoff_timing_report.py --signoff "$TEST_DIR/$1" --out "$TEST_DIR/$1/record"
}

signoff_copy signoff_real
expect_pass signoff_real "SIGNOFF TIMING RECORD WRITTEN" signoff_record signoff_real

signoff_copy signoff_missing_report
rm "$TEST_DIR/signoff_missing_report/correlator_core/timing/shift/ff_n40C_1v95/hold.rpt"
expect_fault signoff_missing_report "missing .*correlator_core/timing/shift/ff_n40C_1v95/hold.rpt" \
  signoff_record signoff_missing_report

signoff_copy signoff_cut_path
sed -i '0,/slack (MET)/{/slack (MET)/d}' "$TEST_DIR/signoff_cut_path/correlator_core/timing/func/ss_100C_1v60/setup.rpt"
expect_fault signoff_cut_path "setup.rpt line [0-9]+: a path without a slack line" signoff_record signoff_cut_path

signoff_copy signoff_no_verdict
python3 -c "import json, sys; data = json.load(open(sys.argv[1])); data.pop('verdict'); json.dump(data, open(sys.argv[1], 'w'))" \
  "$TEST_DIR/signoff_no_verdict/correlator_strip/report.json"
expect_fault signoff_no_verdict "report.json: no verdict" signoff_record signoff_no_verdict

echo "REPORT FAULTS DETECTED"

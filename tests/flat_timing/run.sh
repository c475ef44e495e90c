#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/checks_flat_timing/test}"

cd "$ROOT"
mkdir -p "$TEST_DIR"

check() {
  python3 scripts/flat_timing.py --level correlator_strip --modes func --corners ss --threads 4 "$@"
}

# Each bad input must fail the check with the named fault
expect_fault() {
  local case_name=$1
  local fault=$2
  shift 2
  local log="$TEST_DIR/$case_name.log"
  if check --out "$TEST_DIR/$case_name" "$@" > "$log" 2>&1; then
    cat "$log"
    echo "$case_name: the check passed a bad input"
    exit 1
  fi
  if ! grep -E "^FAIL .*$fault" "$log"; then
    cat "$log"
    echo "$case_name: no FAIL line for $fault"
    exit 1
  fi
}

# A copy of the strip's constraints with one change to func.sdc
constraints_copy() {
  local name=$1
  local line=$2
  rm -rf "$TEST_DIR/$name"
  cp -r constraints/correlator_strip "$TEST_DIR/$name"
  cp constraints/port_reference.tcl "$TEST_DIR/"
  echo "$line" >> "$TEST_DIR/$name/func.sdc"
}

# REAL DESIGN
if ! check --out "$TEST_DIR/strip" > "$TEST_DIR/strip.log" 2>&1; then
  cat "$TEST_DIR/strip.log"
  echo "the check fails on the real design, so its failures prove nothing"
  exit 1
fi
grep -E "^func +ss +(setup|hold)" "$TEST_DIR/strip.log"

# A CONSTRAINT THAT STOPS THE SESSION
constraints_copy unknown_command "set_no_such_constraint 1"
expect_fault unknown_command "func ss: Error" --constraints "$TEST_DIR/unknown_command"

# A STREAM WITH NO TIMED PATH
constraints_copy cut_rows "set_false_path -from [get_ports row_*]"
expect_fault cut_rows "func ss: no report section .*row_in HOLD" --constraints "$TEST_DIR/cut_rows"

# A SESSION CUT SHORT
expect_fault time_out "func ss: session timed out" --timeout 2
grep -E "^FAIL func ss: no report section SETUP, HOLD" "$TEST_DIR/time_out.log"

# A PERIOD THAT SETUP CANNOT MEET
constraints_copy short_period "create_clock -name core_clk -period 6.0 [get_ports core_clk]"
expect_fault short_period "func ss: setup slack -" --constraints "$TEST_DIR/short_period"

# MISSING SPEF
expect_fault missing_spef "func ss: missing .*no_such_build" --build "$TEST_DIR/no_such_build" \
  --netlist build/correlator_strip/6_final.v

echo "FLAT TIMING FAULTS DETECTED"

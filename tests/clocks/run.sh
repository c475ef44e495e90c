#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/checks_clocks/test}"
STRIP_NETLIST="${STRIP_NETLIST:-$ROOT/build/correlator_strip/6_final.v}"

cd "$ROOT"
mkdir -p "$TEST_DIR"

check() {
  python3 scripts/check_clocks.py --level correlator_strip --corners ss --threads 4 "$@"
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

# REAL NETLIST
if ! check --out "$TEST_DIR/strip" > "$TEST_DIR/strip.log" 2>&1; then
  cat "$TEST_DIR/strip.log"
  echo "the check fails on the real netlist, so its failures prove nothing"
  exit 1
fi
grep -E "^ss +domain" "$TEST_DIR/strip.log"

# LIMITS BELOW THE MEASURED FIGURES
expect_fault low_insertion_limit "ss: insertion .* above 2.0 ns" --max-insertion 2.0
expect_fault low_skew_limit "ss: skew .* above 0.2 ns" --max-skew 0.2

# ONE LEAF THROUGH AN EXTRA DELAY CELL
python3 tests/clocks/add_clock_buffer.py --netlist "$STRIP_NETLIST" --out "$TEST_DIR/extra_buffer.v"
expect_fault extra_buffer "ss: skew .* above 0.8 ns" --netlist "$TEST_DIR/extra_buffer.v"

# MISSING FILES
expect_fault missing_netlist "ss: missing .*no_such_netlist.v" --netlist "$TEST_DIR/no_such_netlist.v"
expect_fault missing_constraints "missing constraints" --sdc "$TEST_DIR/no_such.sdc"

echo "CLOCK CHECK FAULTS DETECTED"

#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/checks_ir/test}"
STRIP_REPORT="${STRIP_REPORT:-$ROOT/build/signoff_strip_full/report.json}"

cd "$ROOT"
mkdir -p "$TEST_DIR"

# Each bad input must fail the check with the named fault
expect_fault() {
  local case_name=$1
  local fault=$2
  shift 2
  local log="$TEST_DIR/$case_name.log"
  if python3 scripts/check_ir.py "$@" > "$log" 2>&1; then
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

# TOP REPORTS
# Copies of the strip's report with the top's rails set to a chosen drop stand
# in for the top's run, which only the figures distinguish here.
python3 tests/ir/make_report.py --report "$STRIP_REPORT" --out "$TEST_DIR/top_within.json" --drop 1.9
python3 tests/ir/make_report.py --report "$STRIP_REPORT" --out "$TEST_DIR/top_over.json" --drop 2.995
python3 tests/ir/make_report.py --report "$STRIP_REPORT" --out "$TEST_DIR/top_unparsed.json" --text "no figure"
python3 tests/ir/make_report.py --report "$STRIP_REPORT" --out "$TEST_DIR/top_error.json" --status error

# A SUM WITHIN THE LIMIT
if ! python3 scripts/check_ir.py --strip-report "$STRIP_REPORT" --core-report "$TEST_DIR/top_within.json" \
    > "$TEST_DIR/within.log" 2>&1; then
  cat "$TEST_DIR/within.log"
  echo "the check fails on drops within the limit, so its failures prove nothing"
  exit 1
fi
grep -E "^(split|VPWR|VGND)" "$TEST_DIR/within.log"

# BAD INPUTS
expect_fault missing_report "top: missing sign-off report" --strip-report "$STRIP_REPORT" \
  --core-report "$TEST_DIR/no_such_report.json"
expect_fault sum_over "VPWR: strip .* add to .*, above 3.0%" --strip-report "$STRIP_REPORT" \
  --core-report "$TEST_DIR/top_over.json"
expect_fault unparsed "top: unparsed ir item" --strip-report "$STRIP_REPORT" --core-report "$TEST_DIR/top_unparsed.json"
expect_fault check_error "top: the ir check .* did not run" --strip-report "$STRIP_REPORT" \
  --core-report "$TEST_DIR/top_error.json"
sed 's/^ir_drop_pct = .*/ir_drop_pct = 2.5/' signoff/correlator_core.limits.toml > "$TEST_DIR/core_limits_wide.toml"
expect_fault wide_split "split of the 3.0% static drop" --strip-report "$STRIP_REPORT" \
  --core-report "$TEST_DIR/top_within.json" --core-limits "$TEST_DIR/core_limits_wide.toml"

echo "IR SHARE FAULTS DETECTED"

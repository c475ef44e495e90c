#!/usr/bin/env bash
# Bad-input test of the global route stage's overflow count
# (flow/lib/overflow.tcl): it must read 7 from a congestion table, and stop
# with FLW-0077 on router output that has no table.
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/overflow_check}"
cd "$ROOT"
rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"

if ! TEST_CASE=table openroad -no_init -no_splash -exit tests/overflow/check.tcl > "$TEST_DIR/table.log" 2>&1; then
  cat "$TEST_DIR/table.log"
  echo "table: the count fails on a good table, so its failures prove nothing"
  exit 1
fi
if ! grep -q "^COUNT 7$" "$TEST_DIR/table.log"; then
  cat "$TEST_DIR/table.log"
  echo "table: expected a count of 7 overflowed gcells"
  exit 1
fi
echo "table: read 7 overflowed gcells"

if TEST_CASE=none openroad -no_init -no_splash -exit tests/overflow/check.tcl > "$TEST_DIR/none.log" 2>&1 \
    && ! grep -q "FLW-0077" "$TEST_DIR/none.log"; then
  cat "$TEST_DIR/none.log"
  echo "none: router output without a table was accepted"
  exit 1
fi
if ! grep -q "ERROR FLW-0077" "$TEST_DIR/none.log" || grep -q "^COUNT" "$TEST_DIR/none.log"; then
  cat "$TEST_DIR/none.log"
  echo "none: expected FLW-0077 and no count"
  exit 1
fi
echo "none: stopped with FLW-0077"
echo "overflow count test passed"

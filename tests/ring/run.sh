#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"

# RTL_DIR points the test at another copy of the RTL
RTL_DIR="${RTL_DIR:-$ROOT/rtl}"
TEST_DIR="${TEST_DIR:-$ROOT/build/rtl_control/ring_pair}"
THREADS="${THREADS:-2}"

rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"

verilator --binary --timing -j "$THREADS" \
  --timescale 1ns/1ps --no-sched-zero-delay \
  --top-module ring_pair_tb \
  --Mdir "$TEST_DIR" -o ring_pair_tb \
  "$RTL_DIR/correlator_pkg.sv" \
  "$RTL_DIR/sync_cell.sv" \
  "$RTL_DIR/reset_sync.sv" \
  "$RTL_DIR/ring_node.sv" \
  "$RTL_DIR/ring_bridge.sv" \
  "$RTL_DIR/register_bank.sv" \
  "$ROOT/tests/ring/ring_pair_tb.sv" \
  > "$TEST_DIR/build.log" 2>&1 || {
    cat "$TEST_DIR/build.log"
    echo "ring pair build failed"
    exit 1
  }

status=0
timeout 120 "$TEST_DIR/ring_pair_tb" > "$TEST_DIR/run.log" 2>&1 || status=$?
cat "$TEST_DIR/run.log"

if [ "$status" -ne 0 ]; then
  echo "ring pair simulation exited with status $status"
  exit 1
fi

if ! grep -q '^RING PAIR PASS$' "$TEST_DIR/run.log"; then
  echo "ring pair simulation did not report a pass"
  exit 1
fi

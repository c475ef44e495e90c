#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
BLOCK="${BLOCK:-correlator_core}"
TEST_DIR="${TEST_DIR:-$ROOT/build/checks_metal_eco/${BLOCK}_stage}"

cd "$ROOT"
mkdir -p "$TEST_DIR"

# Each bad change list must stop the stage with the named message, before
# it routes or writes anything
expect_error() {
  local case_name=$1
  local message=$2
  local log="$TEST_DIR/$case_name.log"
  rm -rf "$TEST_DIR/$case_name"
  if METAL_ECO_BASE="build/$BLOCK/6_base.odb" METAL_ECO_LIST="tests/cases/metal_eco_$case_name.eco" \
      BUILD_DIR="$TEST_DIR/$case_name" BLOCK="$BLOCK" SETUP_FILE="flow/$BLOCK/setup.tcl" \
      CONSTRAINTS_DIR="constraints/$BLOCK" THREADS=4 \
      flow/lib/openroad.sh flow/lib/metal_eco.tcl > "$log" 2>&1; then
    cat "$log"
    echo "$case_name: the stage took a bad change list"
    exit 1
  fi
  if ! grep -E "ERROR FLW-[0-9]+\] .*$message" "$log"; then
    cat "$log"
    echo "$case_name: no error for $message"
    exit 1
  fi
  if [ -e "$TEST_DIR/$case_name/7_metal_eco.odb" ]; then
    echo "$case_name: the stage wrote a database"
    exit 1
  fi
}

expect_error missing_net "no net u_strip1_reset_eco_delay_9_out"
expect_error missing_pin "has no pin core_reset_n"
expect_error no_spare "no free spare of sky130_fd_sc_hd__xor2_1"
expect_error driver_alone "net u_strip1_reset_eco_delay_2_out keeps its driver and no load"
expect_error route_missing "no routed net net_not_in_base in the base"
expect_error route_clock "clock_north_hub_out is a clock net"

echo "METAL ECO STAGE ERRORS DETECTED"

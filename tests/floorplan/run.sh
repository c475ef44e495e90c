#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/floorplan_check}"
STRIP_DIR="${STRIP_DIR:-$ROOT/build/correlator_strip}"
CORE_DIR="${CORE_DIR:-$ROOT/build/correlator_core}"
STRIP_ODB="${STRIP_ODB:-$STRIP_DIR/3_place.odb}"
CORE_ODB="${CORE_ODB:-$CORE_DIR/3_place.odb}"
CORE_SETUP="${CORE_SETUP:-flow/correlator_core/setup.tcl}"
CORE_FLOORPLAN_ODB="$(dirname "$CORE_ODB")/2_floorplan.odb"

cd "$ROOT"
mkdir -p "$TEST_DIR"

run_openroad() {
  openroad -python -exit -no_splash -no_init "$@"
}

# Each bad input must turn the named check from PASS on the real database to FAIL
expect_fault() {
  local check=$1
  local case_name=$2
  shift 2
  local log="$TEST_DIR/$case_name.log"
  if run_openroad scripts/check_floorplan.py -- "$@" > "$log" 2>&1; then
    echo "$case_name: the check passed a bad input"
    exit 1
  fi
  if ! grep "^FAIL $check:" "$log"; then
    cat "$log"
    echo "$case_name: no FAIL line from $check"
    exit 1
  fi
}

# A third argument is the text that must open the check's figure
expect_pass() {
  local check=$1
  local log=$2
  local figure=${3:-}
  if ! grep "^PASS $check: $figure" "$log"; then
    echo "$check does not pass on the real database, so its failure proves nothing"
    exit 1
  fi
}

# The utilization script must stop on a bad input
expect_utilization_fault() {
  local case_name=$1
  local log="$TEST_DIR/$case_name.log"
  if run_openroad scripts/core_utilization.py -- --odb "$2" > "$log" 2>&1; then
    echo "$case_name: the utilization script passed a bad input"
    exit 1
  fi
  if ! grep "^FAIL utilization: " "$log"; then
    cat "$log"
    echo "$case_name: no FAIL line from the utilization script"
    exit 1
  fi
}

# REAL DATABASES
run_openroad scripts/check_floorplan.py -- --block correlator_strip --odb "$STRIP_ODB" \
  > "$TEST_DIR/strip.log" 2>&1 || true
run_openroad scripts/check_floorplan.py -- --block correlator_core --odb "$CORE_ODB" --setup "$CORE_SETUP" \
  > "$TEST_DIR/core.log" 2>&1 || true
expect_pass floorplan_utilization "$TEST_DIR/strip.log"
expect_pass pin_sides "$TEST_DIR/strip.log"
expect_pass scan_chains "$TEST_DIR/strip.log" "not stitched yet"
expect_pass sram_placement "$TEST_DIR/core.log"
expect_pass sram_keep_outs "$TEST_DIR/core.log"
expect_pass clock_corner "$TEST_DIR/core.log"
expect_pass scan_chains "$TEST_DIR/core.log" "not stitched yet"

# STRIP SETTINGS WITH THE WRONG UTILIZATION
sed 's/^set core_utilization .*/set core_utilization 0.60/' flow/correlator_strip/setup.tcl \
  > "$TEST_DIR/strip_setup_utilization.tcl"
expect_fault floorplan_utilization strip_utilization --block correlator_strip --odb "$STRIP_ODB" \
  --floorplan-odb "$STRIP_DIR/2_floorplan.odb" --setup "$TEST_DIR/strip_setup_utilization.tcl"

# STRIP WITH A ROW PIN ON THE EAST EDGE
run_openroad tests/floorplan/break_floorplan.py -- --odb "$STRIP_ODB" \
  --out "$TEST_DIR/strip_moved_pin.odb" --fault moved_pin
expect_fault pin_sides strip_moved_pin --block correlator_strip --odb "$TEST_DIR/strip_moved_pin.odb" \
  --stage 3_place --floorplan-odb "$STRIP_DIR/2_floorplan.odb"

# STITCHED STRIP
# The flow's own scan stage stitches a copy of the placed strip
rm -rf "$TEST_DIR/strip_stitched"
mkdir -p "$TEST_DIR/strip_stitched"
cp "$STRIP_ODB" "$TEST_DIR/strip_stitched/3_place.odb"
BLOCK=correlator_strip BUILD_DIR="$TEST_DIR/strip_stitched" SETUP_FILE=flow/correlator_strip/setup.tcl \
  CONSTRAINTS_DIR=constraints/correlator_strip THREADS="${THREADS:-4}" \
  openroad -no_init -no_splash -exit flow/lib/scan.tcl > "$TEST_DIR/strip_scan_stage.log" 2>&1
run_openroad scripts/check_floorplan.py -- --block correlator_strip --odb "$TEST_DIR/strip_stitched/4_1_scan.odb" \
  --floorplan-odb "$STRIP_DIR/2_floorplan.odb" > "$TEST_DIR/strip_stitched.log" 2>&1 || true
expect_pass scan_chains "$TEST_DIR/strip_stitched.log" "read from the connectivity"

# STITCHED STRIP WITH ONE CHAIN CUT
run_openroad tests/floorplan/break_floorplan.py -- --odb "$TEST_DIR/strip_stitched/4_1_scan.odb" \
  --out "$TEST_DIR/strip_cut_chain.odb" --fault cut_chain
expect_fault scan_chains strip_cut_chain --block correlator_strip --odb "$TEST_DIR/strip_cut_chain.odb" \
  --stage 4_1_scan --floorplan-odb "$STRIP_DIR/2_floorplan.odb"

# PLACED STRIP TAKEN FOR THE SCAN STAGE
expect_fault scan_chains strip_chains_missing --block correlator_strip --odb "$STRIP_ODB" --stage 4_1_scan \
  --floorplan-odb "$STRIP_DIR/2_floorplan.odb"

# CORE WITH ONE SRAM TURNED
run_openroad tests/floorplan/break_floorplan.py -- --odb "$CORE_ODB" \
  --out "$TEST_DIR/core_turned_sram.odb" --fault turned_sram
expect_fault sram_placement core_turned_sram --block correlator_core --odb "$TEST_DIR/core_turned_sram.odb" \
  --stage 3_place --setup "$CORE_SETUP"

# CORE SETTINGS WITH A COLUMN GAP WIDER THAN PLACED
sed 's/^set sram_column_gap .*/set sram_column_gap 80.0/' "$CORE_SETUP" > "$TEST_DIR/core_setup_column_gap.tcl"
expect_fault sram_keep_outs core_column_gap --block correlator_core --odb "$CORE_ODB" \
  --setup "$TEST_DIR/core_setup_column_gap.tcl"

# CORE SETTINGS WITHOUT THE EAST CHANNEL
grep -v '^set sram_east_channel ' "$CORE_SETUP" > "$TEST_DIR/core_setup_no_east_channel.tcl"
expect_fault sram_keep_outs core_no_east_channel --block correlator_core --odb "$CORE_ODB" \
  --setup "$TEST_DIR/core_setup_no_east_channel.tcl"

# CORE WITH ONE SRAM MOVED INTO THE COLUMN GAP
run_openroad tests/floorplan/break_floorplan.py -- --odb "$CORE_ODB" \
  --out "$TEST_DIR/core_moved_sram.odb" --fault moved_sram
expect_fault sram_keep_outs core_moved_sram --block correlator_core --odb "$TEST_DIR/core_moved_sram.odb" \
  --stage 3_place --floorplan-odb "$CORE_FLOORPLAN_ODB" --setup "$CORE_SETUP"

# CORE WITH THE CLOCK PIN AWAY FROM THE CORNER
run_openroad tests/floorplan/break_floorplan.py -- --odb "$CORE_ODB" \
  --out "$TEST_DIR/core_moved_clock_pin.odb" --fault moved_clock_pin
expect_fault clock_corner core_moved_clock_pin --block correlator_core --odb "$TEST_DIR/core_moved_clock_pin.odb" \
  --stage 3_place --floorplan-odb "$CORE_FLOORPLAN_ODB" --setup "$CORE_SETUP"

# UTILIZATION
if ! run_openroad scripts/core_utilization.py -- --odb "$CORE_ODB" > "$TEST_DIR/utilization.log" 2>&1; then
  cat "$TEST_DIR/utilization.log"
  echo "utilization does not run on the real database, so its failure proves nothing"
  exit 1
fi
grep "^utilization: " "$TEST_DIR/utilization.log"

# UTILIZATION OF A MISSING DATABASE
rm -f "$TEST_DIR/missing.odb"
expect_utilization_fault utilization_missing "$TEST_DIR/missing.odb"

# UTILIZATION OF A CORE WITHOUT ROWS
run_openroad tests/floorplan/break_floorplan.py -- --odb "$CORE_ODB" \
  --out "$TEST_DIR/core_no_rows.odb" --fault no_rows
expect_utilization_fault utilization_no_rows "$TEST_DIR/core_no_rows.odb"

echo "FLOORPLAN CHECK FAULTS DETECTED"

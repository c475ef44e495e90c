#!/usr/bin/env bash
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"

# RTL_DIR points the test at another copy of the RTL
RTL_DIR="${RTL_DIR:-$ROOT/rtl}"
TEST_DIR="${TEST_DIR:-$ROOT/build/four_state}"

fail() {
  echo "four state: $1"
  exit 1
}

# TOOLS AND MODELS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
CELL_MODELS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
for model in "$CELL_MODELS/primitives.v" "$CELL_MODELS/sky130_fd_sc_hd.v" "$SRAM_MODEL"; do
  [ -f "$model" ] || fail "missing $model"
done

mkdir -p "$TEST_DIR"
rm -f "$TEST_DIR/four_state.vvp" "$TEST_DIR/sram_model.v" "$TEST_DIR/build.log" "$TEST_DIR/run.log"

# RTL FILES
RTL_LIST="$(python3 - "$ROOT" "$RTL_DIR" <<'EOF'
import json
import os
import sys

root, rtl_dir = sys.argv[1], sys.argv[2]
with open(os.path.join(root, "designs", "correlator_core.json")) as design:
    files = json.load(design)["files"]
for name in files:
    path = os.path.join(rtl_dir, name[4:]) if name.startswith("rtl/") else os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    print(path)
EOF
)" || fail "RTL file list could not be read"
mapfile -t RTL_FILES <<< "$RTL_LIST"

# SRAM MODEL
# The kit model declares mem after its first use, which Icarus rejects, so a copy
# with the declaration moved up is built here. Its per-access messages are turned
# off, and its timescale is set because its delays are in ns.
{
  echo '`timescale 1ns/1ps'
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^\( *parameter VERBOSE = \)1 ;/\10 ;/' \
      -e '/^ *reg \[DATA_WIDTH-1:0\] *dout0;/a\  reg [DATA_WIDTH-1:0]  mem [0:RAM_DEPTH-1];' \
      "$SRAM_MODEL"
} > "$TEST_DIR/sram_model.v"

[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$TEST_DIR/sram_model.v")" -eq 1 ] || fail "SRAM model copy has no single mem declaration"
grep -q 'parameter VERBOSE = 0 ;' "$TEST_DIR/sram_model.v" || fail "SRAM model copy still prints every access"

# BUILD
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0' \
  -s four_state_tb \
  -o "$TEST_DIR/four_state.vvp" \
  "$ROOT/tests/four_state/four_state_tb.sv" \
  "${RTL_FILES[@]}" \
  "$TEST_DIR/sram_model.v" \
  -l "$CELL_MODELS/primitives.v" \
  -l "$CELL_MODELS/sky130_fd_sc_hd.v" \
  > "$TEST_DIR/build.log" 2>&1 || {
    cat "$TEST_DIR/build.log"
    fail "build failed"
  }

# RUN
status=0
timeout 300 vvp -n "$TEST_DIR/four_state.vvp" > "$TEST_DIR/run.log" 2>&1 || status=$?
cat "$TEST_DIR/run.log"

[ "$status" -eq 0 ] || fail "simulation exited with status $status"

# The macro model reports a port 0 write and a port 1 read of one address itself
if grep -E -q '^(FAIL|ERROR|FATAL)|WARNING: Writing and reading' "$TEST_DIR/run.log"; then
  fail "simulation reported errors"
fi

grep -q '^FOUR STATE BENCH PASS$' "$TEST_DIR/run.log" || fail "simulation did not report a pass"

echo "FOUR STATE PASS"

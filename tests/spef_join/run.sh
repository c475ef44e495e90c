#!/usr/bin/env bash
# Bad-input test of scripts/join_spef.py: it must join the good pair, and
# stop on differing units, on a pin node missing on either side and on a net
# that only one side names.
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/spef_join_check}"
CASES="$ROOT/tests/spef_join"
cd "$ROOT"
rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"

join() {
  python3 scripts/join_spef.py --top top --block block --top-spef "$1" --block-spef "$2" \
    --netlist "$CASES/top.v" --netlist "$CASES/block.v" --out "$TEST_DIR/$3.spef"
}

# GOOD PAIR
if ! join "$CASES/top.spef" "$CASES/block.spef" good > "$TEST_DIR/good.log" 2>&1; then
  cat "$TEST_DIR/good.log"
  echo "good: the join fails on a good pair, so its failures prove nothing"
  exit 1
fi
if ! grep -q "4 nets, 2 of them across 2 pins of 1 instances" "$TEST_DIR/good.log" \
    || ! grep -q "^\*D_NET \*1 0.0045$" "$TEST_DIR/good.spef" \
    || ! grep -q "^\*I \*11:A I" "$TEST_DIR/good.spef" \
    || grep -q "\*4:a\|\*4:y" "$TEST_DIR/good.spef"; then
  cat "$TEST_DIR/good.log"
  echo "good: the joined nets are not one network each"
  exit 1
fi
echo "good: 2 nets joined across 2 pins"

# BAD INPUTS
# Each case edits one file of the pair and names the message it must give.
bad() {
  local name=$1 side=$2 expect=$3 edit=$4
  local top="$CASES/top.spef" block="$CASES/block.spef"
  if [ "$side" = top ]; then
    top="$TEST_DIR/$name.top.spef"
    python3 -c "$edit" "$CASES/top.spef" "$top"
  else
    block="$TEST_DIR/$name.block.spef"
    python3 -c "$edit" "$CASES/block.spef" "$block"
  fi
  if join "$top" "$block" "$name" > "$TEST_DIR/$name.log" 2>&1; then
    cat "$TEST_DIR/$name.log"
    echo "$name: a bad input was joined"
    exit 1
  fi
  if ! grep -q "$expect" "$TEST_DIR/$name.log" || [ -e "$TEST_DIR/$name.spef" ]; then
    cat "$TEST_DIR/$name.log"
    echo "$name: expected '$expect' and no output"
    exit 1
  fi
  echo "$name: stopped with '$expect'"
}

bad units block "C_UNIT differs" \
  'import sys; open(sys.argv[2], "w").write(open(sys.argv[1]).read().replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"))'
bad block_pin block "has no net on port y" \
  'import sys, re; open(sys.argv[2], "w").write(re.sub(r"\n\*D_NET \*2 .*?\*END\n", "\n", open(sys.argv[1]).read(), flags=re.S))'
bad top_net top "no net of .* ends on it" \
  'import sys, re; open(sys.argv[2], "w").write(re.sub(r"\n\*D_NET \*2 .*?\*END\n", "\n", open(sys.argv[1]).read(), flags=re.S))'
bad top_pin top "names u_block:a but has no node on it" \
  'import sys; text = open(sys.argv[1]).read(); head, tail = text.split("*CAP", 1); open(sys.argv[2], "w").write(head + "*CAP" + tail.replace("*4:a", "*1:3", 2))'
echo "SPEF join test passed"

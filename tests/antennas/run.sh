#!/usr/bin/env bash
# Bad-input test of the flat antenna check (scripts/flat_antennas.py) on
# small DEFs from tests/antennas/make_case.py: it must pass a clean case, and
# fail on metal that is over the limit only with the partition's own metal
# counted, on metal within the limit but not within a margin below it, on a driver that joins the net only above the top's metal, on a
# missing DEF and on a DEF that it can't parse.
set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TEST_DIR="${TEST_DIR:-$ROOT/build/antennas_check}"
cd "$ROOT"
rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"

run_case() {
  local name="$1" stub="$2" driver="$3" margin="${4:-0}"
  mkdir -p "$TEST_DIR/$name"
  python3 tests/antennas/make_case.py --top-stub "$stub" --driver "$driver" \
    --top "$TEST_DIR/$name/top.def" --partition "$TEST_DIR/$name/part.def"
  python3 scripts/flat_antennas.py --top "$TEST_DIR/$name/top.def" --partition "$TEST_DIR/$name/part.def" \
    --master part --margin "$margin" --out "$TEST_DIR/$name/out" > "$TEST_DIR/$name.log" 2>&1
}

expect_fail() {
  local name="$1" pattern="$2"
  if grep -q "FLAT ANTENNA CHECK PASS" "$TEST_DIR/$name.log" || ! grep -q "FLAT ANTENNA CHECK FAIL" "$TEST_DIR/$name.log"; then
    cat "$TEST_DIR/$name.log"
    echo "$name: the check did not fail"
    exit 1
  fi
  if ! grep -q -- "$pattern" "$TEST_DIR/$name.log"; then
    cat "$TEST_DIR/$name.log"
    echo "$name: expected '$pattern'"
    exit 1
  fi
  echo "$name: failed as expected ($(grep -m1 -- "$pattern" "$TEST_DIR/$name.log" | cut -c1-150))"
}

# 40 um of top metal and 37 um inside: 276 against 400 on met2
if ! run_case good 40 low; then
  cat "$TEST_DIR/good.log"
  echo "good: the check fails on a clean case, so its failures prove nothing"
  exit 1
fi
grep -q "FLAT ANTENNA CHECK PASS" "$TEST_DIR/good.log" || { cat "$TEST_DIR/good.log"; echo "good: no PASS line"; exit 1; }
echo "good: passed"

# 80 um of top metal, within the limit alone (285), over it with the 37 um inside
if run_case inside 80 low; then :; fi
expect_fail inside "VIOLATION n_in (joined u_p/a): u_p/b_in/A met2"

# 70 um of top metal: 386 on met2, within the limit and over it less 5%
if ! run_case near 70 low; then
  cat "$TEST_DIR/near.log"
  echo "near: the check fails within the limit"
  exit 1
fi
echo "near: passed at the limit"
if run_case margin 70 low 0.05; then :; fi
expect_fail margin "u_p/b_in/A met2 [0-9.]* against 380.0"

# The driver joins only through met3, so the top gate's met2 has no diffusion
if run_case driver 40 high; then :; fi
expect_fail driver "VIOLATION n_out (joined u_p/z): g1/A met2"

# No partition DEF
mkdir -p "$TEST_DIR/missing"
python3 tests/antennas/make_case.py --top-stub 40 --driver low --top "$TEST_DIR/missing/top.def" \
  --partition "$TEST_DIR/missing/unused.def"
if python3 scripts/flat_antennas.py --top "$TEST_DIR/missing/top.def" --partition "$TEST_DIR/missing/part.def" \
    --master part --out "$TEST_DIR/missing/out" > "$TEST_DIR/missing.log" 2>&1; then :; fi
expect_fail missing "not read"

# A net statement cut short
mkdir -p "$TEST_DIR/broken"
python3 tests/antennas/make_case.py --top-stub 40 --driver low --top "$TEST_DIR/broken/top.def" \
  --partition "$TEST_DIR/broken/part.def"
sed -i 's/( b_in A )/( b_in A/' "$TEST_DIR/broken/part.def"
if python3 scripts/flat_antennas.py --top "$TEST_DIR/broken/top.def" --partition "$TEST_DIR/broken/part.def" \
    --master part --out "$TEST_DIR/broken/out" > "$TEST_DIR/broken.log" 2>&1; then :; fi
expect_fail broken "not understood"
echo "flat antenna check test passed"

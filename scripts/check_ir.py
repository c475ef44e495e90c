import argparse
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(prog="check_ir.py")
parser.add_argument("--strip-report", default="build/signoff_strip_full/report.json")
parser.add_argument("--core-report", default="build/signoff_core_full/report.json")
parser.add_argument("--strip-limits", default="signoff/correlator_strip.limits.toml")
parser.add_argument("--core-limits", default="signoff/correlator_core.limits.toml")
parser.add_argument("--total", type=float, default=3.0, help="static drop in percent of the supply, per rail")
options = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# Each rail's drop in percent, from the items of the sign-off run's ir check
def level_drops(level, path):
    if not os.path.isfile(path):
        fail(f"{level}: missing sign-off report {path}")
        return None
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{level}: {path} not read: {error}")
        return None
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{level}: {path} has no ir check")
        return None
    if check.get("status") not in ("pass", "fail"):
        fail(f"{level}: the ir check in {path} did not run to a result ({check.get('status')})")
        return None
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.match(r"^drop/(\S+)$", name)
        figure = re.match(r"^\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match or not figure:
            fail(f"{level}: unparsed ir item {name!r}: {item.get('text', '')!r}")
            continue
        drops[match.group(1)] = float(figure.group(1))
    if not drops:
        fail(f"{level}: the ir check in {path} names no rail")
        return None
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None or abs(worst - max(drops.values())) > 1e-6:
        fail(f"{level}: ir_drop_pct {worst} is not the worst rail's {max(drops.values())}")
    return drops


def allotment(level, path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{level}: no [limits] ir_drop_pct in {path}: {error}")
        return None


# SPLIT
strip_share = allotment("strip", options.strip_limits)
core_share = allotment("top", options.core_limits)
if strip_share is not None and core_share is not None:
    line = (f"split of the {options.total}% static drop: strip {strip_share}%, top {core_share}%, "
            f"together {strip_share + core_share}%")
    if strip_share + core_share > options.total + 1e-9:
        fail(line)
    else:
        print(line)

# MEASURED DROPS
# A strip's cells see the top's drop down to the strip's supply pins plus the
# strip's own drop, so the two add on each rail.
strip = level_drops("strip", options.strip_report)
core = level_drops("top", options.core_report)
if strip is not None and core is not None:
    if set(strip) != set(core):
        fail(f"the levels name different rails: strip {sorted(strip)}, top {sorted(core)}")
    print(f"{'rail':<8}{'strip %':>10}{'top %':>10}{'sum %':>10}{'limit %':>10}")
    for rail in sorted(set(strip) & set(core)):
        total = strip[rail] + core[rail]
        print(f"{rail:<8}{strip[rail]:>10.4f}{core[rail]:>10.4f}{total:>10.4f}{options.total:>10.2f}")
        if total > options.total:
            fail(f"{rail}: strip {strip[rail]:.4f}% and top {core[rail]:.4f}% add to {total:.4f}%, above {options.total}%")

if failures:
    print(f"IR SHARE CHECK FAIL ({len(failures)} faults)")
    sys.exit(1)
print("IR SHARE CHECK PASS")

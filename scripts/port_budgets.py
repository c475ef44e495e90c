import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_session import BLOCK, CORNERS, add_design_arguments, design_files, missing_files, run_session, session_errors
from join_spef import JoinError, read_spef

parser = argparse.ArgumentParser(prog="port_budgets.py")
add_design_arguments(parser)
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
parser.add_argument("--constraints", help="folder of the top's mode constraints, default constraints/LEVEL")
parser.add_argument("--strip-constraints", help="folder of the strip's mode constraints, default constraints/correlator_strip")
options = parser.parse_args()
if options.level == BLOCK:
    parser.error(f"the budgets are those of {BLOCK} inside a top, so --level names the top")

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_budgets.tcl")
constraints = options.constraints or os.path.join("constraints", options.level)
strip_constraints = options.strip_constraints or os.path.join("constraints", BLOCK)
os.makedirs(options.out, exist_ok=True)
failures = []

# The strip has func and shift only. The top's MBIST mode runs the strips with
# scan_en and test_mode at 0, as in func.
STRIP_MODE = {"func": "func", "mbist": "func", "shift": "shift"}
SETUP_CORNER = "ss"
HOLD_CORNER = "ff"

GROUPS = [
    ("row_", "in", r"row_"),
    ("down_in_", "in", r"down_in_"),
    ("up_in_", "in", r"up_in_"),
    ("down_out_", "out", r"down_out_"),
    ("up_out_", "out", r"up_out_"),
    ("dump_data", "out", r"dump_data"),
    ("dump_shift", "in", r"dump_shift"),
    ("core_rst_n", "in", r"core_rst_n$"),
    ("strip_index", "in", r"strip_index"),
    ("scan_in", "in", r"scan_in"),
    ("scan_out", "out", r"scan_out"),
]
UNBUDGETED = {"core_clk": "clock", "scan_en": "held by case analysis in each mode",
              "test_mode": "held by case analysis in each mode"}


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, direction, pattern in GROUPS:
        if re.match(pattern, base):
            return name, direction
    return None, None


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish_with_failures():
    print(f"PORT BUDGETS FAIL ({len(failures)} faults)")
    sys.exit(1)


def session(level, corner, sdc, log_name, extra):
    design = argparse.Namespace(**vars(options))
    design.level = level
    if level == BLOCK:
        design.netlist = options.block_netlist
    files = design_files(design, corner)
    missing = missing_files(files)
    if not os.path.isfile(sdc):
        missing.append(sdc)
    if missing:
        fail(f"{log_name}: missing {', '.join(missing)}")
        return None
    log_path = os.path.join(options.out, f"{log_name}.log")
    try:
        status, text, seconds = run_session(script, files, dict(extra, CHECK_SDC=sdc), log_path, options.threads,
                                            options.timeout)
    except RuntimeError as error:
        fail(str(error))
        return None
    print(f"{log_name}: session of {seconds:.0f} s, log {log_path}")
    errors = session_errors(status, text)
    for error in errors:
        fail(f"{log_name}: {error}")
    return None if errors else text


# STRIP BUDGETS
# {strip mode: ({port: {(direction, side): ns}}, {side: uncertainty})}
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (.*)\[get_ports \{([^}]*)\}\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) (?:core_clk|\[get_clocks \{core_clk\}\])$")


def read_budgets(strip_mode):
    sdc = os.path.join(strip_constraints, f"{strip_mode}.sdc")
    written = os.path.join(options.out, f"strip_{strip_mode}_applied.sdc")
    if os.path.exists(written):
        os.remove(written)
    text = session(BLOCK, SETUP_CORNER, sdc, f"strip_{strip_mode}", {"CHECK_WRITE_SDC": written})
    if text is None:
        return None
    if "BUDGET REPORT END" not in text or not os.path.isfile(written):
        fail(f"strip {strip_mode}: the session wrote no constraints")
        return None
    budgets = {}
    uncertainty = {}
    with open(written) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("set_input_delay") or line.startswith("set_output_delay"):
                match = DELAY.match(line)
                if not match or "-clock [get_clocks {core_clk}]" not in line:
                    fail(f"strip {strip_mode}: unparsed line {number} of {written}: {line}")
                    continue
                direction, value, flags, ports = match.groups()
                sides = [side for side in ("max", "min") if f"-{side}" in flags.split()] or ["max", "min"]
                for port in ports.split():
                    for side in sides:
                        key = ("in" if direction == "input" else "out", side)
                        known = budgets.setdefault(port, {}).get(key)
                        # Rise and fall apart: keep the tighter of the two
                        if known is None:
                            budgets[port][key] = float(value)
                        else:
                            budgets[port][key] = min(known, float(value)) if side == "max" else max(known, float(value))
            elif line.startswith("set_clock_uncertainty"):
                match = UNCERTAINTY.match(line)
                if not match:
                    fail(f"strip {strip_mode}: unparsed line {number} of {written}: {line}")
                    continue
                uncertainty[match.group(1)] = float(match.group(2))
    if not budgets:
        fail(f"strip {strip_mode}: no port delay in {written}")

    # Every port of a group needs both budgets of its direction
    ports = [line.split()[2:] for line in text.splitlines() if line.startswith("STRIP PORT ")]
    if not ports:
        fail(f"strip {strip_mode}: no STRIP PORT line")
    for entry in ports:
        if len(entry) != 2 or entry[1] not in ("input", "output"):
            fail(f"strip {strip_mode}: unparsed port line {' '.join(entry)}")
            continue
        port, direction = entry
        if re.sub(r"\[\d+\]$", "", port) in UNBUDGETED:
            continue
        group, group_direction = group_of(port)
        if group is None:
            fail(f"strip {strip_mode}: the port {port} is in no port group")
            continue
        if group_direction != ("in" if direction == "input" else "out"):
            fail(f"strip {strip_mode}: the port {port} is an {direction}, but {group} is an {group_direction}put group")
            continue
        for side in ("max", "min"):
            if (group_direction, side) not in budgets.get(port, {}):
                fail(f"strip {strip_mode}: no set_{direction}_delay -{side} on {port}")
    for side in ("setup", "hold"):
        if side not in uncertainty:
            fail(f"strip {strip_mode}: no {side} uncertainty on core_clk in {written}")
    return budgets, uncertainty


strip_budgets = {}
for strip_mode in sorted({STRIP_MODE.get(mode, "") for mode in options.modes}):
    if strip_mode == "":
        fail(f"no strip mode for the top's modes {options.modes}")
        continue
    found = read_budgets(strip_mode)
    if found:
        strip_budgets[strip_mode] = found
if failures:
    finish_with_failures()

# FLAT SESSIONS
PORT = re.compile(r"^PORT (\S+)/(\S+) (input|output) (timed|tied|open|other_source|no_path) (\S+) (\S+) (\S+) (\S+) "
                  r"inside_loads (\d+)$")
MEAN = re.compile(r"^MEAN (\S+) (\S+) flops (\d+)$")
LOAD = re.compile(r"^LOAD (\S+)/(\S+) (\S+)$")
DRIVER = re.compile(r"^DRIVER (\S+)/(\S+) (\S+) (\S+) (\S+) (\S+)$")
PERIOD = re.compile(r"^PERIOD (\S+)$")


def read_flat(mode, corner):
    sdc = os.path.join(constraints, f"{mode}.sdc")
    text = session(options.level, corner, sdc, f"{mode}_{corner}", {"CHECK_WRITE_SDC": ""})
    if text is None:
        return None
    if "STRIP PORTS END" not in text:
        fail(f"{mode} {corner}: the report has no end line, so it is incomplete")
        return None
    means = {}
    period = None
    ports = []
    loads = {}
    drivers = {}
    for line in text.splitlines():
        if line.startswith("LOAD ") or line.startswith("DRIVER "):
            match = (LOAD if line.startswith("LOAD ") else DRIVER).match(line)
            try:
                if not match:
                    raise ValueError
                if line.startswith("LOAD "):
                    loads[(match.group(1), match.group(2))] = float(match.group(3))
                else:
                    wire = [None if value == "-" else float(value) for value in match.group(5, 6)]
                    drivers[(match.group(1), match.group(2))] = {"cells": match.group(3).split(","),
                                                               "driver": match.group(4), "wire": wire}
            except ValueError:
                fail(f"{mode} {corner}: unparsed line {line}")
            continue
        if line.startswith("PORT "):
            match = PORT.match(line)
            if not match:
                fail(f"{mode} {corner}: unparsed line {line}")
                continue
            instance, pin, direction, state, late, early, via_late, via_early, inside_loads = match.groups()
            try:
                late_value = None if late == "-" else float(late)
                early_value = None if early == "-" else float(early)
            except ValueError:
                fail(f"{mode} {corner}: unparsed line {line}")
                continue
            ports.append({"instance": instance, "pin": pin, "direction": "in" if direction == "input" else "out",
                          "state": state, "late": late_value, "early": early_value, "via_late": via_late,
                          "via_early": via_early, "inside_loads": int(inside_loads)})
        elif line.startswith("MEAN "):
            match = MEAN.match(line)
            if not match:
                fail(f"{mode} {corner}: unparsed line {line}")
                continue
            means[match.group(1)] = float(match.group(2))
        elif line.startswith("PERIOD "):
            match = PERIOD.match(line)
            if not match:
                fail(f"{mode} {corner}: unparsed line {line}")
                continue
            period = float(match.group(1))
    if period is None:
        fail(f"{mode} {corner}: no PERIOD line")
    if not means:
        fail(f"{mode} {corner}: no MEAN line")
    if not ports:
        fail(f"{mode} {corner}: no PORT line")
    for port in ports:
        if port["instance"] not in means:
            fail(f"{mode} {corner}: no mean clock arrival for {port['instance']}")
    return {"period": period, "means": means, "ports": ports, "loads": loads, "drivers": drivers}


flat = {}
for mode in options.modes:
    for corner in (SETUP_CORNER, HOLD_CORNER):
        flat[(mode, corner)] = read_flat(mode, corner)
if failures:
    finish_with_failures()


# USED AND MARGIN
# For an input, the arrival at the strip's own cells behind the pin, from the
# strip's mean clock arrival. For an output, the time that the top's capture
# needs after the pin, counted as set_output_delay counts it. A positive
# margin stays inside the budget.
def measure(mode, corner, side):
    data = flat[(mode, corner)]
    budgets, uncertainty = strip_budgets[STRIP_MODE[mode]]
    results = {}
    for port in data["ports"]:
        name = f"{port['instance']}/{port['pin']}"
        base = re.sub(r"\[\d+\]$", "", port["pin"])
        if base in UNBUDGETED:
            continue
        group, direction = group_of(port["pin"])
        if group is None:
            fail(f"{mode} {corner}: {name} is in no port group")
            continue
        if direction != port["direction"]:
            fail(f"{mode} {corner}: {name} is an {port['direction']}put, but {group} is an {direction}put group")
            continue
        entry = {"group": group, "direction": direction, "state": port["state"], "used": None, "margin": None,
                 "budget": None, "via": None}
        results[name] = entry
        if port["state"] == "other_source":
            entry["via"] = port["via_late"]
        if port["state"] != "timed":
            continue
        value = port["late"] if side == "max" else port["early"]
        if value is None:
            entry["state"] = "no_path"
            continue
        budget = budgets.get(port["pin"], {}).get((direction, side))
        if budget is None:
            fail(f"{mode}: no set_{direction}put_delay -{side} on {port['pin']} in the strip's "
                 f"{STRIP_MODE[mode]} constraints")
            continue
        # A driver that also loads the strip's own cells can take its required
        # time from inside the strip, so that pin is listed, not compared.
        if port["inside_loads"] and direction == "out":
            entry["state"] = "loads_inside"
            continue
        mean = data["means"][port["instance"]]
        if direction == "in":
            used = value - mean
        elif side == "max":
            used = data["period"] + mean - uncertainty["setup"] - value
        else:
            used = mean + uncertainty["hold"] - value
        entry.update(used=used, budget=budget, margin=budget - used if side == "max" else used - budget,
                     via=port["via_late"] if side == "max" else port["via_early"])
    return results


rows = []
pin_rows = []
overruns = []
untimed = []
for mode in options.modes:
    setup = measure(mode, SETUP_CORNER, "max")
    hold = measure(mode, HOLD_CORNER, "min")
    for group, direction, pattern in GROUPS:
        names = sorted(name for name, entry in setup.items() if entry["group"] == group)
        if not names:
            fail(f"{mode}: no strip pin in the group {group}")
            continue
        row = {"mode": mode, "strip_mode": STRIP_MODE[mode], "group": group, "direction": direction,
               "pins": len(names)}
        for side, results in (("setup", setup), ("hold", hold)):
            timed = [name for name in names if name in results and results[name]["margin"] is not None]
            row[f"{side}_timed"] = len(timed)
            for name in names:
                entry = results.get(name)
                if entry is None:
                    fail(f"{mode} {side}: {name} is missing from the {side} corner")
                    continue
                if entry["state"] == "no_path":
                    fail(f"{mode} {side}: no timed path through {name}")
                elif entry["state"] in ("tied", "open", "other_source", "loads_inside"):
                    untimed.append((mode, side, name, entry["state"], entry["via"]))
            budgets_seen = sorted({results[name]["budget"] for name in timed})
            if not timed:
                row.update({f"{side}_budget": None, f"{side}_used": None, f"{side}_margin": None,
                            f"{side}_pin": "", f"{side}_via": "", f"{side}_over": 0})
                continue
            worst = min(timed, key=lambda name: (results[name]["margin"], name))
            over = [name for name in timed if results[name]["margin"] < 0]
            row.update({f"{side}_budget": results[worst]["budget"], f"{side}_budgets": budgets_seen,
                        f"{side}_used": results[worst]["used"], f"{side}_margin": results[worst]["margin"],
                        f"{side}_pin": worst, f"{side}_via": results[worst]["via"], f"{side}_over": len(over)})
            if over:
                overruns.append((mode, side, group, len(over), len(timed), worst, results[worst]["used"],
                                 results[worst]["budget"], results[worst]["margin"]))
        rows.append(row)
        for name in names:
            entries = [setup.get(name, {}), hold.get(name, {})]
            pin_rows.append([mode, group, name, direction] + [
                "" if entry.get(key) is None else (f"{entry[key]:.4f}" if isinstance(entry[key], float) else entry[key])
                for entry in entries for key in ("state", "budget", "used", "margin", "via")])
if failures:
    finish_with_failures()


# OUTPUTS
def figure(value):
    return "" if value is None else f"{value:+.3f}"


def budget_text(row, side):
    budgets = row.get(f"{side}_budgets") or []
    if not budgets:
        return "not timed"
    if len(budgets) == 1:
        return f"{budgets[0]:.2f}"
    return " to ".join(f"{value:.2f}" for value in (budgets[0], budgets[-1]))


summary_path = os.path.join(options.out, "port_budgets.csv")
with open(summary_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "strip_mode", "group", "direction", "pins",
                     "setup_corner", "setup_budget_ns", "setup_used_ns", "setup_margin_ns", "setup_worst_pin",
                     "setup_path_end", "setup_pins_over",
                     "hold_corner", "hold_budget_ns", "hold_used_ns", "hold_margin_ns", "hold_worst_pin",
                     "hold_path_end", "hold_pins_over"])
    for row in rows:
        writer.writerow([row["mode"], row["strip_mode"], row["group"], row["direction"], row["pins"]] + [
            value for side, corner in (("setup", SETUP_CORNER), ("hold", HOLD_CORNER)) for value in (
                corner, "" if row[f"{side}_budget"] is None else f"{row[f'{side}_budget']:.3f}",
                "" if row[f"{side}_used"] is None else f"{row[f'{side}_used']:.3f}",
                "" if row[f"{side}_margin"] is None else f"{row[f'{side}_margin']:.3f}",
                row[f"{side}_pin"], row[f"{side}_via"], row[f"{side}_over"])])

pins_path = os.path.join(options.out, "port_budgets_pins.csv")
with open(pins_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "group", "pin", "direction"] + [
        f"{side}_{key}" for side in ("setup", "hold") for key in ("state", "budget_ns", "used_ns", "margin_ns", "path_end")])
    writer.writerows(pin_rows)

design = design_files(options, SETUP_CORNER)
lines = [
    "Strip port budgets against the routed top",
    "=========================================",
    "",
    f"Generated by ``scripts/port_budgets.py`` from the flat timing of ``{options.level}``: the final",
    f"netlists {', '.join(f'``{path}``' for path in design['CHECK_NETLISTS'])} and the extracted SPEF of",
    f"both levels joined at the strip pins, at {SETUP_CORNER} and {HOLD_CORNER}, with each top mode's constraints",
    f"from ``{constraints}``.",
    f"The budgets are the strip's own input and output delays in ``{strip_constraints}``, read back",
    "as the timer applied them. The top's ``func`` and ``mbist`` modes are held to the strip's ``func``",
    "budgets and ``shift`` to its ``shift`` budgets.",
    "",
    "Every figure counts from the mean clock arrival at the strip instance's own flops, midway between",
    "the early and the late arrival, as the strip's budgets do. Times are in ns and include the top's",
    "derates, and required times include the clock reconvergence credit that the timer gives each path.",
    "",
    f"- Input, setup at {SETUP_CORNER}: used is the latest arrival at the strip's first cells behind the",
    "  pin, launched by ``core_clk`` anywhere outside the strip, and is compared with",
    "  ``set_input_delay -max``. Margin is budget minus used.",
    f"- Input, hold at {HOLD_CORNER}: used is the earliest such arrival, compared with",
    "  ``set_input_delay -min``. Margin is used minus budget, since that budget is a floor.",
    f"- Output, setup at {SETUP_CORNER}: used is the time the top's capture needs after the pin, the",
    "  period plus the mean arrival less the strip's setup uncertainty less the required time at the",
    "  strip's driver of the pin, compared with ``set_output_delay -max``. Margin is budget minus used.",
    f"- Output, hold at {HOLD_CORNER}: used is the mean arrival plus the strip's hold uncertainty less the",
    "  latest hold required time at that driver, which is what ``set_output_delay -min`` stands for.",
    "  Margin is used minus budget.",
    "",
    "A negative margin is a budget that the top exceeds. The CSV files also give a path end for each",
    "figure: the launching pin of an input's worst arrival, or the first cell outside the strip that an",
    "output drives.",
    "",
]
for mode in options.modes:
    title = f"Mode {mode} (strip {STRIP_MODE[mode]} budgets)"
    lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["Group", "Dir", "Pins", "Setup budget", f"Used at {SETUP_CORNER}", "Margin", "Worst pin",
              "Hold budget", f"Used at {HOLD_CORNER}", "Margin", "Worst pin"]
    lines.append("   * - " + header[0])
    lines += [f"     - {cell}" for cell in header[1:]]
    for row in (row for row in rows if row["mode"] == mode):
        cells = [f"``{row['group']}``", row["direction"], str(row["pins"])]
        for side in ("setup", "hold"):
            flag = " (over)" if row[f"{side}_over"] else ""
            cells += [budget_text(row, side), figure(row[f"{side}_used"]), figure(row[f"{side}_margin"]) + flag,
                      f"``{row[f'{side}_pin']}``" if row[f"{side}_pin"] else ""]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")

lines += ["Budgets the top exceeds", "-----------------------", ""]
if overruns:
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Check", "     - Group", "     - Pins over", "     - Worst pin",
              "     - Used", "     - Budget", "     - Margin"]
    for mode, side, group, count, timed, worst, used, budget, margin in overruns:
        lines += [f"   * - {mode}", f"     - {side}", f"     - ``{group}``", f"     - {count} of {timed}",
                  f"     - ``{worst}``", f"     - {used:+.3f}", f"     - {budget:+.3f}", f"     - {margin:+.3f}"]
else:
    lines.append("None.")
lines.append("")

lines += ["Pins not compared", "-----------------", ""]
counted = {}
for mode, side, name, state, via in untimed:
    group, _ = group_of(name.split("/", 1)[1])
    counted.setdefault((mode, side, group, state), []).append((name, via))
reasons = {"tied": "driven by a constant", "open": "not connected at the top",
           "other_source": "reached only from another clock or an unclocked input",
           "loads_inside": "driven by a cell that also loads the strip's own cells"}
for (mode, side, group, state), names in sorted(counted.items(), key=lambda item: (options.modes.index(item[0][0]),) + item[0][1:]):
    sources = f", from ``{names[0][1]}``" if state == "other_source" else ""
    lines.append(f"- {mode} {side}: {len(names)} ``{group}`` pins {reasons[state]} "
                 f"(for example ``{names[0][0]}``{sources})")
for pin, reason in UNBUDGETED.items():
    lines.append(f"- ``{pin}`` of every strip has no budget: {reason}")
lines += ["- Every session reads the SPEF joined across the strip pins, so each net that crosses a pin is",
          "  timed as one network, and no driver is partially annotated.", ""]
# ENVIRONMENT OF EACH GROUP
# The load beyond each output pin (the flat net less the strip's own part of
# it, from the strip's SPEF) at ss, and the cells that drive each input with
# the wire delay from them to the strip's first cells, late at ss and early
# at ff, in the functional mode.
strip_spef_path = os.path.join(options.build, BLOCK, f"6_final_{CORNERS[SETUP_CORNER]}.spef")
environment = {}
try:
    strip_spef = read_spef(strip_spef_path)
except JoinError as error:
    fail(f"environment: {error}")
    strip_spef = None
if strip_spef is not None and ("func", SETUP_CORNER) in flat and ("func", HOLD_CORNER) in flat:
    own = {port: net.capacitance for net in strip_spef.nets for port, _ in net.ports}
    late_data, early_data = flat[("func", SETUP_CORNER)], flat[("func", HOLD_CORNER)]
    for (instance, pin), total in late_data["loads"].items():
        group, _ = group_of(pin)
        if group is None:
            continue
        outside = total - own.get(pin, 0.0)
        entry = environment.setdefault(group, {"load": [], "cells": set(), "wire_late": [], "wire_early": []})
        entry["load"].append((outside, f"{instance}/{pin}"))
    for key, driver in late_data["drivers"].items():
        group, _ = group_of(key[1])
        if group is None:
            continue
        entry = environment.setdefault(group, {"load": [], "cells": set(), "wire_late": [], "wire_early": []})
        entry["cells"].update(driver["cells"])
        if driver["wire"][0] is not None:
            entry["wire_late"].append((driver["wire"][0], "/".join(key)))
    for key, driver in early_data["drivers"].items():
        group, _ = group_of(key[1])
        if group in environment and driver["wire"][1] is not None:
            environment[group]["wire_early"].append((driver["wire"][1], "/".join(key)))
    environment_path = os.path.join(options.out, "port_environment.csv")
    with open(environment_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "max_load_fF", "load_pin", "driving_cells", "max_wire_ss_ns", "wire_pin",
                         "min_wire_ff_ns"])
        for group, _, _ in GROUPS:
            entry = environment.get(group)
            if entry is None:
                continue
            load = max(entry["load"], default=(None, "-"))
            late = max(entry["wire_late"], default=(None, "-"))
            early = min(entry["wire_early"], default=(None, "-"))
            writer.writerow([group, "" if load[0] is None else f"{load[0] * 1000:.1f}", load[1],
                             " ".join(sorted(entry["cells"])), "" if late[0] is None else f"{late[0]:.3f}", late[1],
                             "" if early[0] is None else f"{early[0]:.3f}"])
    lines += ["Environment of each group", "-------------------------", "",
              "In the functional mode: the largest load beyond an output pin at ss (the flat net less the",
              "strip's own part of it), the cells that drive each input, and the wire delay from them to",
              "the strip's first cells, the longest at ss and the shortest at ff.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Group", "     - Load beyond the pin (fF)", "     - Driving cells",
              "     - Wire, longest at ss (ns)", "     - Wire, shortest at ff (ns)"]
    for group, _, _ in GROUPS:
        entry = environment.get(group)
        if entry is None:
            continue
        load = max(entry["load"], default=(None, "-"))
        late = max(entry["wire_late"], default=(None, "-"))
        early = min(entry["wire_early"], default=(None, "-"))
        lines += [f"   * - ``{group}``", f"     - {'' if load[0] is None else f'{load[0] * 1000:.1f}'}",
                  f"     - {', '.join(f'``{cell}``' for cell in sorted(entry['cells']))}",
                  f"     - {'' if late[0] is None else f'{late[0]:.3f}'}",
                  f"     - {'' if early[0] is None else f'{early[0]:.3f}'}"]
    lines.append("")
elif strip_spef is not None:
    lines += ["Environment of each group", "-------------------------", "",
              "Not measured: this run had no ``func`` mode.", ""]
if failures:
    finish_with_failures()
report_path = os.path.join(options.out, "port_budgets.rst")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines))

# SUMMARY
print()
print("strip port budgets in ns: used and margin, setup at ss and hold at ff")
print(f"{'mode':<7}{'group':<13}{'dir':<5}{'budget':>8}{'used':>9}{'margin':>9}  {'worst setup pin':<32}"
      f"{'budget':>8}{'used':>9}{'margin':>9}  worst hold pin")
for row in rows:
    text = f"{row['mode']:<7}{row['group']:<13}{row['direction']:<5}"
    for side in ("setup", "hold"):
        if row[f"{side}_budget"] is None:
            text += f"{'':>8}{'':>9}{'not timed':>9}  {'':<32}" if side == "setup" else f"{'':>8}{'':>9}{'not timed':>9}"
            continue
        text += f"{row[f'{side}_budget']:>8.2f}{row[f'{side}_used']:>9.3f}{row[f'{side}_margin']:>9.3f}  "
        text += f"{row[f'{side}_pin']:<32}" if side == "setup" else row[f"{side}_pin"]
    print(text)
for mode, side, group, count, timed, worst, used, budget, margin in overruns:
    print(f"OVER BUDGET {mode} {side} {group}: {count} of {timed} pins, worst {worst} used {used:.3f} ns "
          f"against {budget:.3f} ns ({margin:+.3f} ns)")
for group, _, _ in GROUPS:
    entry = environment.get(group)
    if entry:
        load = max(entry["load"], default=(None, "-"))
        late = max(entry["wire_late"], default=(None, "-"))
        print(f"ENVIRONMENT {group}: load {'-' if load[0] is None else f'{load[0] * 1000:.1f} fF'} "
              f"driven by {','.join(sorted(entry['cells'])) or '-'} wire {'-' if late[0] is None else f'{late[0]:.3f} ns'}")
print(f"wrote {report_path}, {summary_path} and {pins_path}")
print(f"PORT BUDGETS WRITTEN ({len(overruns)} group checks over budget)")

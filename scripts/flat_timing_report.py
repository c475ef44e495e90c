import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(prog="flat_timing_report.py")
parser.add_argument("--check-dir", required=True, help="the --out folder of a flat_timing.py run at the top")
parser.add_argument("--check-output", required=True, help="what that run printed")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "tt", "ff"])
parser.add_argument("--strips", type=int, default=4)
parser.add_argument("--out", required=True)
options = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# STREAMS
# The labels that flat_timing.py gives the paths between neighbouring strips
streams = []
for strip in range(options.strips - 1):
    streams.append(f"u_strip{strip}>u_strip{strip + 1}_down")
    streams.append(f"u_strip{strip + 1}>u_strip{strip}_up")

WORST = re.compile(r"^(SETUP|HOLD) slack (-?[0-9.]+) from (\S+) to (\S+)$")
STREAM = re.compile(r"^STREAM (\S+) (HOLD|SETUP) slack (-?[0-9.]+) paths (\d+) from (\S+) to (\S+)$")
VERDICT = re.compile(r"^FLAT TIMING (PASS|FAIL)(?: \((\d+) faults\))?$")
SESSION = re.compile(r"^(\S+) (\S+): session of (\d+) s, log (\S+)$")

# CHECK OUTPUT
# A fault other than a negative slack means that the run could not read its
# design or finish its report, so nothing of it is recorded.
verdict = None
seconds = {}
slack_faults = []
if not os.path.isfile(options.check_output):
    fail(f"missing {options.check_output}")
else:
    with open(options.check_output) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = VERDICT.match(line)
            if match:
                verdict = line
                continue
            match = SESSION.match(line)
            if match:
                seconds[(match.group(1), match.group(2))] = int(match.group(3))
                continue
            if line.startswith("FAIL "):
                if re.match(r"^FAIL \S+ \S+: (stream \S+ )?(setup|hold) slack -", line):
                    slack_faults.append(line[5:])
                else:
                    fail(f"the flat timing run reported: {line[5:]}")
    if verdict is None:
        fail(f"no FLAT TIMING verdict in {options.check_output}, so the run did not finish")

# SESSION LOGS
worst = {}
stream_rows = {}
hold_paths = {}
for mode in options.modes:
    for corner in options.corners:
        log_path = os.path.join(options.check_dir, f"{mode}_{corner}.log")
        if not os.path.isfile(log_path):
            fail(f"missing {log_path}")
            continue
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        if "TIMING REPORT END" not in lines:
            fail(f"{log_path} has no end line, so it is incomplete")
            continue
        if f"MODE {mode}" not in lines:
            fail(f"{log_path} is not a {mode} session")
        for number, line in enumerate(lines):
            if line.startswith(("SETUP ", "HOLD ")):
                match = WORST.match(line)
                if not match:
                    fail(f"{log_path}: unparsed line {line}")
                    continue
                check, slack, start, end = match.groups()
                worst[(mode, corner, check.lower())] = (float(slack), start, end)
            elif line.startswith("STREAM "):
                match = STREAM.match(line)
                if not match:
                    fail(f"{log_path}: unparsed line {line}")
                    continue
                label, check, slack, count, start, end = match.groups()
                stream_rows[(mode, corner, label, check.lower())] = (float(slack), int(count), start, end)
                # The stream's worst hold path follows its HOLD and SETUP lines
                if check == "SETUP":
                    report = []
                    for following in lines[number + 1:]:
                        if following.startswith(("STREAM ", "TIMING REPORT END")):
                            break
                        report.append(following)
                    hold_paths[(mode, corner, label)] = report
        for check in ("setup", "hold"):
            if (mode, corner, check) not in worst:
                fail(f"{log_path}: no worst {check} line")
        for label in streams:
            for check in ("setup", "hold"):
                if (mode, corner, label, check) not in stream_rows:
                    fail(f"{log_path}: no {check} line for the stream {label}")
if failures:
    print(f"FLAT TIMING RECORD FAIL ({len(failures)} faults)")
    sys.exit(1)

# OUTPUTS
os.makedirs(options.out, exist_ok=True)
csv_path = os.path.join(options.out, "flat_timing_record.csv")
with open(csv_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "corner", "paths", "check", "slack_ns", "endpoints", "startpoint", "endpoint"])
    for (mode, corner, check), (slack, start, end) in worst.items():
        writer.writerow([mode, corner, "all", check, f"{slack:.4f}", "", start, end])
    for (mode, corner, label, check), (slack, count, start, end) in stream_rows.items():
        writer.writerow([mode, corner, label, check, f"{slack:.4f}", count, start, end])


# The path without its clock tree buffers, headers and rules
def trimmed(report):
    drop = ("clkbuf_", "clock_", "(in)", "clock source latency", "Path Group", "Path Type", "---", "Delay    Time")
    kept = []
    for line in report:
        if not line.strip() or line.strip().startswith("(") or any(word in line for word in drop):
            continue
        if not kept or kept[-1] != line:
            kept.append(line)
    return kept


lines = [
    "Flat timing across both levels",
    "==============================",
    "",
    "Generated by ``scripts/flat_timing_report.py`` from the logs of one ``scripts/flat_timing.py`` run",
    f"on the routed top (``{options.check_dir}``), which read both levels' final netlists and their",
    "extracted SPEF, joined at the strip pins, in one session per mode and corner. Slack is in ns, the",
    "worst of each check.",
    "",
    f"The run ended with ``{verdict}``.",
    "",
    "Worst paths",
    "-----------",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Mode",
    "     - Corner",
    "     - Check",
    "     - Slack",
    "     - Startpoint",
    "     - Endpoint",
]
for mode in options.modes:
    for corner in options.corners:
        for check in ("setup", "hold"):
            slack, start, end = worst[(mode, corner, check)]
            lines += [f"   * - {mode}", f"     - {corner}", f"     - {check}", f"     - {slack:+.3f}",
                      f"     - ``{start}``", f"     - ``{end}``"]
lines += ["", "Stream paths between strips", "---------------------------", "",
          "Each stream is named by its sending and receiving strip, and its slack is that of its worst",
          "endpoint. The hold paths are named below the table.", ""]
for mode in options.modes:
    title = f"Mode {mode}"
    lines += [title, "^" * len(title), "", ".. list-table::", "   :header-rows: 1", "", "   * - Stream"]
    lines += [f"     - {check.capitalize()} at {corner}" for check in ("hold", "setup") for corner in options.corners]
    lines.append("     - Endpoints")
    for label in streams:
        cells = [f"``{label}``"] + [f"{stream_rows[(mode, corner, label, check)][0]:+.3f}"
                                    for check in ("hold", "setup") for corner in options.corners]
        cells.append(str(stream_rows[(mode, options.corners[0], label, "hold")][1]))
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
    hold_corner = options.corners[-1]
    for label in streams:
        slack, count, start, end = stream_rows[(mode, hold_corner, label, "hold")]
        lines.append(f"- ``{label}`` hold at {hold_corner}: ``{start}`` to ``{end}``")
    lines.append("")

hold_corner = options.corners[-1]
first_mode = options.modes[0]
tightest = min(streams, key=lambda label: stream_rows[(first_mode, hold_corner, label, "hold")][0])
lines += [f"The worst stream hold path in {first_mode} at {hold_corner} ({tightest}), in part::", ""]
lines += [f"  {line}" for line in trimmed(hold_paths.get((first_mode, hold_corner, tightest), []))]
lines.append("")
if slack_faults:
    lines += ["Negative slack", "--------------", ""]
    lines += [f"- {fault}" for fault in slack_faults]
    lines.append("")
report_path = os.path.join(options.out, "flat_timing_record.rst")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines))

# SUMMARY
print(f"{'mode':<7}{'corner':<7}{'check':<7}{'slack':>9}  path")
for mode in options.modes:
    for corner in options.corners:
        for check in ("setup", "hold"):
            slack, start, end = worst[(mode, corner, check)]
            print(f"{mode:<7}{corner:<7}{check:<7}{slack:>9.3f}  {start} -> {end}"
                  + (f"  (session {seconds[(mode, corner)]} s)" if check == "setup" and (mode, corner) in seconds else ""))
for fault in slack_faults:
    print(f"NEGATIVE SLACK {fault}")
print(verdict)
print(f"wrote {report_path} and {csv_path}")
print("FLAT TIMING RECORD WRITTEN")

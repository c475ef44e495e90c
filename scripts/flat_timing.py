import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_session import BLOCK, add_design_arguments, design_files, missing_files, run_session, session_errors

parser = argparse.ArgumentParser(prog="flat_timing.py")
add_design_arguments(parser)
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", help="default: every constraints/LEVEL/*.sdc, func first")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "tt", "ff"])
parser.add_argument("--constraints", help="folder of the mode constraints, default constraints/LEVEL")
options = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
constraints = options.constraints or os.path.join("constraints", options.level)
modes = options.modes or sorted((os.path.basename(path)[:-4] for path in glob.glob(os.path.join(constraints, "*.sdc"))),
                                key=lambda mode: (mode != "func", mode))
os.makedirs(options.out, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# STREAMS
# At the top, strip k's D outputs feed strip k+1's D inputs, and strip k+1's U
# outputs feed strip k's U inputs. Each stream is named by its receiving pins
# and its sending strip. The strip alone has only its own halves of those
# paths, from its stream inputs and to its stream outputs.
if options.level == BLOCK:
    streams = ["down_in|down_in_*", "up_in|up_in_*", "row_in|row_*", "down_out|down_out_*", "up_out|up_out_*"]
else:
    streams = []
    for strip in range(3):
        streams.append(f"u_strip{strip}>u_strip{strip + 1}_down|u_strip{strip + 1}/down_in_*|u_strip{strip}")
        streams.append(f"u_strip{strip + 1}>u_strip{strip}_up|u_strip{strip}/up_in_*|u_strip{strip + 1}")
stream_labels = [stream.split("|")[0] for stream in streams]

if not modes:
    fail(f"no constraints in {constraints}")
rows = []
streams_found = []
for mode in modes:
    sdc = os.path.join(constraints, f"{mode}.sdc")
    for corner in options.corners:
        if not os.path.isfile(sdc):
            fail(f"missing constraints {sdc}")
            break
        files = design_files(options, corner)
        missing = missing_files(files)
        if missing:
            fail(f"{mode} {corner}: missing {', '.join(missing)}")
            continue
        log_path = os.path.join(options.out, f"{mode}_{corner}.log")
        try:
            status, text, seconds = run_session(script, files, {"CHECK_SDC": sdc, "CHECK_STREAMS": ";".join(streams)},
                                                log_path, options.threads, options.timeout)
        except RuntimeError as error:
            fail(str(error))
            break
        print(f"{mode} {corner}: session of {seconds:.0f} s, log {log_path}")
        for error in session_errors(status, text):
            fail(f"{mode} {corner}: {error}")

        # SECTIONS
        found = {}
        for line in text.splitlines():
            match = re.match(r"^(SETUP|HOLD) slack (\S+) from (\S+) to (\S+)$", line)
            if match:
                found[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
            match = re.match(r"^STREAM (\S+) (HOLD|SETUP) slack (\S+) paths (\d+) from (\S+) to (\S+)$", line)
            if match:
                label, side, slack, count, start, end = match.groups()
                found[f"{label} {side}"] = (float(slack), start, end, int(count))
        sections = ["SETUP", "HOLD"] + [f"{label} {side}" for label in stream_labels for side in ("HOLD", "SETUP")]
        absent = [section for section in sections if section not in found]
        if absent:
            fail(f"{mode} {corner}: no report section {', '.join(absent)}")
        if "TIMING REPORT END" not in text:
            fail(f"{mode} {corner}: the report has no end line, so it is incomplete")
        for section in ("SETUP", "HOLD"):
            if section in found:
                slack, start, end = found[section]
                rows.append((mode, corner, section.lower(), slack, start, end))
                if slack < 0:
                    fail(f"{mode} {corner}: {section.lower()} slack {slack:.3f} ns from {start} to {end}")
        for label in stream_labels:
            for side in ("HOLD", "SETUP"):
                key = f"{label} {side}"
                if key in found:
                    slack, start, end, count = found[key]
                    streams_found.append((mode, corner, label, side.lower(), slack, count, start, end))
                    if slack < 0:
                        fail(f"{mode} {corner}: stream {label} {side.lower()} slack {slack:.3f} ns from {start} to {end}")

print()
print(f"flat timing of {options.level}, worst slack in ns")
print(f"{'mode':<7}{'corner':<7}{'check':<7}{'slack':>9}  path")
for mode, corner, check, slack, start, end in rows:
    print(f"{mode:<7}{corner:<7}{check:<7}{slack:>9.3f}  {start} -> {end}")
print()
print("stream paths, worst endpoint")
print(f"{'mode':<7}{'corner':<7}{'stream':<26}{'check':<7}{'slack':>9}{'paths':>7}  path")
for mode, corner, label, check, slack, count, start, end in streams_found:
    print(f"{mode:<7}{corner:<7}{label:<26}{check:<7}{slack:>9.3f}{count:>7}  {start} -> {end}")
if failures:
    print(f"FLAT TIMING FAIL ({len(failures)} faults)")
    sys.exit(1)
print("FLAT TIMING PASS")

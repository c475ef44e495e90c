"""Antenna check of the top with the partitions' metal and gates laid in.

scripts/flat_antenna_def.py writes the top's routed DEF with each partition's
routed cells and wiring in place of its abstract. OpenROAD's antenna checker
then reads that DEF with the cell library, the SRAM's run-time abstract and the
technology's antenna rules, and judges every signal net layer by layer: the
metal of each layer that a gate sees once that layer is made, against the
gate area and any diffusion (a driver's drain or a diode) that the same metal
or a lower one joins.

It fails on any violation, on a DEF that it can't write or read, and on a
checker report that it can't parse. The nets that cross a partition pin are
listed apart, since only this check sees them whole; the others are the same
nets that each level's own check judges.
"""
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(prog="flat_antennas.py")
parser.add_argument("--top", required=True, help="routed DEF of the top")
parser.add_argument("--partition", required=True, help="routed DEF of the partition")
parser.add_argument("--master", default="correlator_strip")
parser.add_argument("--macro-lef", action="append", default=[], help="abstract of a macro kept as a macro")
parser.add_argument("--out", required=True, help="folder for the flat DEF and the reports")
parser.add_argument("--margin", type=float, default=0.0,
                    help="fraction below the technology's antenna limits that the check holds")
options = parser.parse_args()

os.makedirs(options.out, exist_ok=True)
flat_def = os.path.join(options.out, "flat.def")
joined_list = os.path.join(options.out, "joined_nets.txt")
report = os.path.join(options.out, "antennas.rpt")
summary = os.path.join(options.out, "summary.txt")
for path in (report, summary):
    if os.path.exists(path):
        os.remove(path)


def fail(text):
    print(f"FLAT ANTENNA CHECK FAIL: {text}")
    with open(summary, "w") as out:
        out.write(f"FAIL {text}\n")
    sys.exit(1)


here = os.path.dirname(os.path.abspath(__file__))
kit = os.environ.get("PDK_ROOT")
flow = os.environ.get("FLOW_HOME")
if not kit or not flow:
    fail("PDK_ROOT and FLOW_HOME must be set")
platform = os.path.join(flow, "platforms", "sky130hd", "lef")
lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
lefs += options.macro_lef

# MARGIN
# With a margin, the check reads a run-time copy of the technology LEF whose
# antenna ratio tables are scaled down by it, so it fails short of the limit.
if not 0.0 <= options.margin < 0.5:
    fail(f"margin {options.margin} outside 0 to 0.5")
if options.margin > 0.0:
    try:
        with open(lefs[0]) as handle:
            technology = handle.read()
    except OSError as error:
        fail(f"{lefs[0]} not read: {error}")
    scale = 1.0 - options.margin

    def scaled_table(match):
        pairs = re.sub(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)",
                       lambda pair: f"( {pair.group(1)} {float(pair.group(2)) * scale:.4f} )", match.group(2))
        return match.group(1) + pairs

    technology, tables = re.subn(r"(ANTENNA\w*RATIO\s+PWL\s*)(\((?:\s*\(\s*[\d.]+\s+[\d.]+\s*\))+\s*\))",
                                 scaled_table, technology)
    technology, plain = re.subn(r"(ANTENNA\w*RATIO\s+)([\d.]+)(\s*;)",
                                lambda match: f"{match.group(1)}{float(match.group(2)) * scale:.4f}{match.group(3)}",
                                technology)
    if tables + plain == 0:
        fail(f"{lefs[0]} has no antenna ratio to scale")
    lefs[0] = os.path.join(options.out, "technology_margin.lef")
    with open(lefs[0], "w") as out:
        out.write(f"# Run-time copy of the technology LEF with every antenna ratio scaled by {scale:.3f},\n"
                  f"# written by scripts/flat_antennas.py\n" + technology)
    print(f"antenna ratios scaled by {scale:.3f} in {tables} tables and {plain} single values")
written = subprocess.run([sys.executable, os.path.join(here, "flat_antenna_def.py"), "--top", options.top,
                          "--partition", options.partition, "--master", options.master,
                          "--out", flat_def, "--joined", joined_list, "--tech-lef", lefs[0]],
                         capture_output=True, text=True)
print(written.stdout, end="")
if written.returncode != 0:
    fail(f"flat DEF not written: {written.stdout.strip()[-300:]} {written.stderr.strip()[-300:]}")

for path in lefs + [flat_def]:
    if not os.path.isfile(path):
        fail(f"{path} not found")

script = os.path.join(options.out, "check.tcl")
with open(script, "w") as out:
    for path in lefs:
        out.write(f"read_lef {{{path}}}\n")
    out.write(f"read_def -continue_on_errors {{{flat_def}}}\n")
    out.write("puts \"FLAT INSTANCES [llength [[ord::get_db_block] getInsts]]\"\n")
    out.write("puts \"FLAT NETS [llength [[ord::get_db_block] getNets]]\"\n")
    out.write(f"set violations [check_antennas -report_file {{{report}}}]\n")
    out.write("puts \"FLAT VIOLATIONS $violations\"\n")
    out.write(f"set handle [open {{{joined_list}}}]\n")
    out.write("foreach line [split [string trim [read $handle]] \\n] {\n"
              "  regexp {^(\\S+)} $line -> net\n"
              "  if {[[ord::get_db_block] findNet $net] eq \"NULL\"} {\n"
              "    puts \"FLAT MISSING $net\"\n"
              "  }\n"
              "}\n"
              "close $handle\n")
checked = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
log = os.path.join(options.out, "check.log")
with open(log, "w") as out:
    out.write(checked.stdout + checked.stderr)
if checked.returncode != 0:
    fail(f"openroad exited {checked.returncode}; see {log}")
errors = [line for line in (checked.stdout + checked.stderr).split("\n") if re.match(r"\[(ERROR|CRITICAL)", line)]
def_warnings = [line for line in checked.stdout.split("\n") if re.match(r"\[WARNING ODB-", line)]
if errors:
    fail(f"openroad reported {len(errors)} errors, first: {errors[0]}")
if def_warnings:
    fail(f"the flat DEF was read with {len(def_warnings)} warnings, first: {def_warnings[0]}")
figures = dict(re.findall(r"^FLAT (INSTANCES|NETS|VIOLATIONS) (\d+)$", checked.stdout, re.M))
if len(figures) != 3:
    fail(f"the check's counts were not all printed; see {log}")
missing = re.findall(r"^FLAT MISSING (\S+)$", checked.stdout, re.M)
if missing:
    fail(f"{len(missing)} joined nets are not in the flat database, first {missing[0]}")

# REPORT
# Each violating net is named on a line "Net: NAME", and each of its pins'
# ratios on the lines below it, the violated ones marked "(VIOLATED)".
if not os.path.isfile(report):
    fail(f"{report} not written")
with open(report) as handle:
    text = handle.read()
joined = {}
with open(joined_list) as handle:
    for line in handle:
        words = line.split()
        if words:
            joined[words[0]] = words[1:]
violating = []
current = None
layer = None
pin = None
for line in text.split("\n"):
    match = re.match(r"^\s*Net:?\s+(\S+)", line)
    if match:
        current = match.group(1)
        violating.append([current, []])
        continue
    match = re.match(r"^\s*Pin:?\s+(\S+)", line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r"^\s*Layer:?\s+(\S+)", line)
    if match:
        layer = match.group(1)
        continue
    match = re.match(r"^\s*(Partial|Cumulative) area ratio:\s+([\d.]+)", line)
    if match:
        ratio = float(match.group(2))
        continue
    match = re.match(r"^\s*Required ratio:\s+([\d.]+)\s+\((Side area|Gate area|Cumulative area|Cumulative side area)\)\s*(\(VIOLATED\))?", line)
    if match and match.group(3):
        if current is None or layer is None:
            fail(f"a violated ratio in {report} comes ahead of its net or layer")
        violating[-1][1].append(f"{pin} {layer} {ratio:.1f} against {float(match.group(1)):.1f} ({match.group(2)})")
count = int(figures["VIOLATIONS"])
if count != len(violating):
    fail(f"the checker counted {count} nets and {report} names {len(violating)}")
for net, entries in violating:
    if not entries:
        fail(f"net {net} is named in {report} with no violated ratio read")

with open(summary, "w") as out:
    out.write(f"flat DEF {flat_def}: {figures['INSTANCES']} instances, {figures['NETS']} nets, "
              f"{len(joined)} nets joined across partition pins\n")
    for net, entries in violating:
        where = "joined " + " ".join(joined[net]) if net in joined else "one level"
        out.write(f"VIOLATION {net} ({where}): {'; '.join(entries)}\n")
    out.write(("FAIL" if violating else "PASS") + f" {len(violating)} nets over the antenna limit\n")
print(open(summary).read(), end="")
print(f"FIGURE joined_nets {len(joined)}")
print(f"FIGURE violating_nets {len(violating)}")
print(f"FIGURE violating_joined_nets {sum(1 for net, _ in violating if net in joined)}")
if violating:
    print(f"FLAT ANTENNA CHECK FAIL ({len(violating)} nets)")
    sys.exit(1)
print("FLAT ANTENNA CHECK PASS")

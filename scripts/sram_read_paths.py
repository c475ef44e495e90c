import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_session import BLOCK, add_design_arguments, design_files, missing_files, run_session, session_errors

parser = argparse.ArgumentParser(prog="sram_read_paths.py")
add_design_arguments(parser)
parser.add_argument("--out", required=True)
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"], choices=["ss", "tt", "ff"])
parser.add_argument("--sdc", help="default: constraints/LEVEL/func.sdc")
parser.add_argument("--stations", type=int, default=8, help="stations 0 to N-1, each with its own macro")
parser.add_argument("--word-bits", type=int, default=32)
options = parser.parse_args()
if options.level == BLOCK:
    parser.error("the SRAMs are at the top, so --level names the top")

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_read_paths.tcl")
sdc = options.sdc or os.path.join("constraints", options.level, "func.sdc")
os.makedirs(options.out, exist_ok=True)
failures = []
PORTS = ("dout1", "dout0")
CAPTURE = re.compile(r"^CAPTURE (dout[01]) station (\d+) flops (\d+)(?: data_pins (\d+) read_pins (\d+))?$")
READ = re.compile(r"^READ (dout[01]) station (\d+) (setup|hold) paths (\d+)(?: slack (\S+) from (\S+) to (\S+) "
                  r"launch (\S+) (rise|fall) capture (\S+) clock_pin (\S+))?$")


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def number(text, line, label):
    try:
        return float(text)
    except ValueError:
        fail(f"{label}: unparsed line {line}")
        return None


# SESSIONS
# One corner in each session
results = {}
excerpts = {}
if not os.path.isfile(sdc):
    fail(f"missing constraints {sdc}")
for corner in options.corners:
    if failures:
        break
    files = design_files(options, corner)
    missing = missing_files(files)
    if missing:
        fail(f"{corner}: missing {', '.join(missing)}")
        continue
    log_path = os.path.join(options.out, f"read_paths_{corner}.log")
    try:
        status, text, seconds = run_session(script, files, {"CHECK_SDC": sdc}, log_path, options.threads,
                                            options.timeout)
    except RuntimeError as error:
        fail(str(error))
        break
    print(f"{corner}: session of {seconds:.0f} s, log {log_path}")
    errors = session_errors(status, text)
    for error in errors:
        fail(f"{corner}: {error}")
    if errors:
        continue
    if "READ REPORT END" not in text:
        fail(f"{corner}: the report has no end line, so it is incomplete")
        continue

    macros = None
    captures = {}
    reads = {}
    block = None
    for line in text.splitlines():
        if block is not None:
            if line == "PATH END":
                excerpts[(corner,) + block[0]] = block[1]
                block = None
            else:
                block[1].append(line)
            continue
        if line.startswith("MACROS"):
            match = re.match(r"^MACROS((?: \d+)*)$", line)
            if not match:
                fail(f"{corner}: unparsed line {line}")
                continue
            macros = sorted(int(station) for station in match.group(1).split())
        elif line.startswith("CAPTURE"):
            match = CAPTURE.match(line)
            if not match:
                fail(f"{corner}: unparsed line {line}")
                continue
            port, station, flops, data_pins, read_pins = match.groups()
            captures[(port, int(station))] = (int(flops), int(data_pins or 0), int(read_pins or 0))
        elif line.startswith("READ ") and line != "READ REPORT END":
            match = READ.match(line)
            if not match:
                fail(f"{corner}: unparsed line {line}")
                continue
            port, station, check, paths, slack, start, end, launch, edge, capture, clock_pin = match.groups()
            entry = {"paths": int(paths)}
            if int(paths):
                values = [number(value, line, corner) for value in (slack, launch, capture)]
                if None in values:
                    continue
                entry.update(slack=values[0], launch=values[1], edge=edge, capture=values[2],
                             skew=values[2] - values[1], start=start, end=end, clock_pin=clock_pin)
            reads[(port, int(station), check)] = entry
        elif line.startswith("PATH "):
            match = re.match(r"^PATH (dout[01]) (setup|hold)$", line)
            if not match:
                fail(f"{corner}: unparsed line {line}")
                continue
            block = (match.groups(), [])
    if block is not None:
        fail(f"{corner}: a path report has no end line")

    # EVERY STATION
    # dout1 must be captured in every station. dout0 may have no capture flops
    # at all, and then has no path to report, but not in some stations only.
    if macros is None:
        fail(f"{corner}: no MACROS line")
        continue
    dout0_stations = [station for station in range(options.stations) if captures.get(("dout0", station), (0,))[0]]
    for station in range(options.stations):
        if station not in macros:
            fail(f"{corner}: no macro g_station[{station}].u_aligner.u_ram.u_sram")
            continue
        for port in PORTS:
            if (port, station) not in captures:
                fail(f"{corner}: no CAPTURE line for {port} of station {station}")
                continue
            flops, data_pins, read_pins = captures[(port, station)]
            if port == "dout0" and not dout0_stations:
                continue
            if flops == 0:
                fail(f"{corner}: station {station} {port}: no {port}_word capture flop")
                continue
            if flops != options.word_bits or data_pins != flops or read_pins != options.word_bits:
                fail(f"{corner}: station {station} {port}: {flops} capture flops, {data_pins} data pins, "
                     f"{read_pins} read pins, where {options.word_bits} of each are expected")
                continue
            for check in ("setup", "hold"):
                entry = reads.get((port, station, check))
                if entry is None:
                    fail(f"{corner}: no READ line for {port} {check} of station {station}")
                elif entry["paths"] == 0:
                    fail(f"{corner}: no path found from {port} of station {station} to its {port}_word flops ({check})")
                elif entry["paths"] != data_pins:
                    fail(f"{corner}: {port} {check} of station {station} reaches {entry['paths']} of its {data_pins} "
                         "capture flops")
                elif check == "hold" and entry["edge"] != "rise":
                    # Without the view's output hold arc the hold check falls
                    # back on the falling-edge read arc, half a cycle looser
                    fail(f"{corner}: {port} hold of station {station} is launched by the {entry['edge']}ing edge, "
                         "so the SRAM view has no output hold arc from the rising edge")
                else:
                    results[(corner, port, station, check)] = entry
    ports_found = ["dout1"] + (["dout0"] if dout0_stations else [])
    for port in ports_found:
        for check in ("setup", "hold"):
            if (corner, port, check) not in excerpts:
                fail(f"{corner}: no full path report for {port} {check}")

if failures:
    print(f"SRAM READ PATHS FAIL ({len(failures)} faults)")
    sys.exit(1)


# OUTPUTS
ports_reported = [port for port in PORTS if any(key[1] == port for key in results)]
csv_path = os.path.join(options.out, "sram_read_paths.csv")
with open(csv_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["corner", "port", "station", "check", "slack_ns_estimate", "worst_bit_endpoint",
                     "launch_latency_ns", "launch_edge", "capture_latency_ns", "skew_ns", "bits_timed"])
    for corner in options.corners:
        for port in ports_reported:
            for station in range(options.stations):
                for check in ("setup", "hold"):
                    entry = results[(corner, port, station, check)]
                    writer.writerow([corner, port, station, check, f"{entry['slack']:.4f}", entry["end"],
                                     f"{entry['launch']:.4f}", entry["edge"], f"{entry['capture']:.4f}",
                                     f"{entry['skew']:.4f}", entry["paths"]])


def excerpt(lines):
    keep = ("Startpoint", "Endpoint", "clock core_clk", "/clk", "/dout", "/D (", "/CLK", "/GCLK", "uncertainty",
            "reconvergence", "library", "data required", "data arrival", "slack")
    kept = []
    for line in lines:
        if line.strip() and any(word in line for word in keep) and (not kept or kept[-1] != line):
            kept.append(line)
    return kept[:24]


design = design_files(options, options.corners[0])
lines = [
    "SRAM read paths on the routed top",
    "=================================",
    "",
    f"Generated by ``scripts/sram_read_paths.py`` from the flat timing of ``{options.level}``: the final",
    f"netlists {', '.join(f'``{path}``' for path in design['CHECK_NETLISTS'])} and the extracted SPEF of",
    f"both levels joined at the strip pins, one corner to a session ({', '.join(options.corners)}), with the",
    f"constraints ``{sdc}`` and the SRAM view ``{design['CHECK_SRAM_LIB']}``.",
    "",
    "Every figure here is an estimate. The SRAM macro has a typical view only (TT, 1.8 V, 25 C), which",
    "is read at every corner, with the 10% derate that the constraints set on it. The macro launches",
    "its read data after the falling edge of its clock, so the capture flop gets half a cycle. The",
    "previous word stays until the output hold after the rising edge, an arc of 1.0 ns that the",
    "run-time view adds from the kit model's T_HOLD (0.90 ns with the early derate), so hold is",
    "checked against that arc: launched by the rising edge at the macro's clock pin and captured by",
    "the same edge at the flop.",
    "",
    "Each row is the worst bit of one station: the slack of the worst path from the macro's read data",
    "pins to the port's capture flops. Launch is the latency of the launching clock edge at the macro's",
    "clock pin (``clk1`` for ``dout1``, ``clk0`` for ``dout0``), capture the latency of the capturing",
    "edge at that bit's flop, both as the path takes them (late launch and early capture for setup, the",
    "other way round for hold), and skew is capture minus launch. Times are in ns.",
    "",
]
for port in ports_reported:
    for corner in options.corners:
        title = f"``{port}`` at {corner} (estimates)"
        lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Station", "     - Setup slack", "     - Worst bit", "     - Launch",
                  "     - Capture", "     - Skew", "     - Hold slack", "     - Worst bit",
                  "     - Launch", "     - Capture", "     - Skew"]
        for station in range(options.stations):
            cells = [str(station)]
            for check in ("setup", "hold"):
                entry = results[(corner, port, station, check)]
                bit = re.search(r"_word\[(\d+)\]_reg", entry["end"])
                cells += [f"{entry['slack']:+.3f}", bit.group(1) if bit else entry["end"], f"{entry['launch']:.3f}",
                          f"{entry['capture']:.3f}", f"{entry['skew']:+.3f}"]
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}" for cell in cells[1:]]
        lines.append("")
    worst_corner = options.corners[0]
    for check in ("setup", "hold"):
        worst = min(range(options.stations), key=lambda station: results[(worst_corner, port, station, check)]["slack"])
        lines += [f"The worst ``{port}`` {check} path at {worst_corner} (station {worst}), in part::", ""]
        lines += [f"  {line}" for line in excerpt(excerpts[(worst_corner, port, check)])]
        lines.append("")
if "dout0" not in ports_reported:
    lines += ["No ``dout0_word`` capture flop was found, so there is no ``dout0`` path to report.", ""]
report_path = os.path.join(options.out, "sram_read_paths.rst")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines))

# SUMMARY
print()
holds = [(results[(corner, port, station, "hold")]["slack"], corner, port, station)
         for corner in options.corners for port in ports_reported for station in range(options.stations)]
print("SRAM read paths, worst bit per station, ns (estimates: typical-only SRAM view)")
print(f"{'corner':<7}{'port':<6}{'station':>8}{'setup':>9}{'launch':>8}{'capture':>9}{'skew':>8}{'hold':>9}  worst setup bit")
for corner in options.corners:
    for port in ports_reported:
        for station in range(options.stations):
            setup = results[(corner, port, station, "setup")]
            hold = results[(corner, port, station, "hold")]
            print(f"{corner:<7}{port:<6}{station:>8}{setup['slack']:>9.3f}{setup['launch']:>8.3f}{setup['capture']:>9.3f}"
                  f"{setup['skew']:>8.3f}{hold['slack']:>9.3f}  {setup['end']}")
worst_hold = min(holds)
print(f"hold against the output hold arc: worst {worst_hold[0]:+.3f} ns ({worst_hold[1]}, {worst_hold[2]}, station "
      f"{worst_hold[3]}), {sum(1 for hold in holds if hold[0] < 0)} of {len(holds)} station ports below 0")
print(f"wrote {report_path} and {csv_path}")
print("SRAM READ PATHS WRITTEN (estimates)")

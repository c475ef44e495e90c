import os
import shutil
import subprocess
import time

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
# The run-time SRAM view that the flow writes (flow/lib/sram_views.tcl): the
# kit's typical view with the output hold arcs that it lacks
SRAM_VIEW = os.path.join("correlator_core", "sram", "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")
BLOCK = "correlator_strip"
LEVELS = ("correlator_strip", "correlator_core")


def add_design_arguments(parser):
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build", default="build", help="folder holding each level's build folder")
    parser.add_argument("--netlist", help="the level's final netlist, default BUILD/LEVEL/6_final.v")
    parser.add_argument("--block-netlist", help="the strip's final netlist at the top, default BUILD/correlator_strip/6_final.v")
    parser.add_argument("--flat-spef", help="the joined SPEF at the top, {corner} for the corner, "
                        "default BUILD/flat_parasitics/LEVEL_{corner}.spef")
    parser.add_argument("--sram-lib", help=f"the SRAM's timing view at the top, default BUILD/{SRAM_VIEW}")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")


# Files of one corner: the level's netlist and SPEF, and at the top the
# strip's netlist and the SPEF that scripts/join_spef.py joined across the
# strip pins (make flat-parasitics)
def design_files(options, corner):
    level_dir = os.path.join(options.build, options.level)
    block_dir = os.path.join(options.build, BLOCK)
    name = CORNERS[corner]
    files = {
        "CHECK_TOP": options.level,
        "CHECK_CORNER": corner,
        "CHECK_NETLISTS": [options.netlist or os.path.join(level_dir, "6_final.v")],
        "CHECK_SPEF": os.path.join(level_dir, f"6_final_{name}.spef"),
    }
    if options.level != BLOCK:
        files["CHECK_NETLISTS"].append(options.block_netlist or os.path.join(block_dir, "6_final.v"))
        files["CHECK_BLOCK"] = BLOCK
        files["CHECK_SRAM_LIB"] = options.sram_lib or os.path.join(options.build, SRAM_VIEW)
        files["CHECK_SPEF"] = options.flat_spef.format(corner=name) if options.flat_spef else \
            os.path.join(options.build, "flat_parasitics", f"{options.level}_{name}.spef")
    return files


def missing_files(files):
    paths = list(files["CHECK_NETLISTS"]) + [files["CHECK_SPEF"]] + \
        ([files["CHECK_SRAM_LIB"]] if "CHECK_SRAM_LIB" in files else [])
    return [path for path in paths if not os.path.isfile(path)]


# One sta session. Returns its exit status (None on a time-out), its log and
# the seconds it took.
def run_session(script, files, extra, log_path, threads, timeout):
    if shutil.which("sta") is None:
        raise RuntimeError("sta not found")
    environment = dict(os.environ)
    for key, value in files.items():
        environment[key] = " ".join(value) if isinstance(value, list) else value
    environment.update(extra)
    environment["CHECK_THREADS"] = str(threads)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log_path) as log:
        text = log.read()
    return status, text, time.time() - started


# sta exits 0 after an error in a sourced script, so the log is read too
def session_errors(status, text):
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status is None:
        errors.append("session timed out")
    elif status != 0:
        errors.append(f"session exited with status {status}")
    return errors

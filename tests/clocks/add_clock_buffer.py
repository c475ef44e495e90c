import argparse
import re
import sys

parser = argparse.ArgumentParser(prog="add_clock_buffer.py")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", default="sky130_fd_sc_hd__dlygate4sd3_1")
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()

# The first flop on a leaf of the tree gets its clock through one more cell
match = re.search(r"\n (sky130_fd_sc_hd__s?df\w+) (\S+)\s*\((?:[^;]*?)\.CLK\((clknet_leaf_\S+?)\)", text)
if not match:
    sys.exit("no flop on a clock leaf net")
flop, leaf = match.group(2), match.group(3)
text = text[:match.start(3)] + "clock_test_detour" + text[match.end(3):]
text = re.sub(r"(module [^;]*;\n)", r"\1 wire clock_test_detour;\n", text, count=1)
text = text.replace("\nendmodule", f"\n {options.cell} clock_test_buffer (.A({leaf}),\n    .X(clock_test_detour));\nendmodule", 1)
with open(options.out, "w") as handle:
    handle.write(text)
print(f"{flop}: clock from {leaf} through {options.cell}")

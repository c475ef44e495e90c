import argparse
import os
import re
import sys

import odb

# ARGUMENTS
# openroad -python passes on everything after the script name, "--" included
arguments = sys.argv[1:]
if arguments[:1] == ["--"]:
    arguments = arguments[1:]
parser = argparse.ArgumentParser(prog="core_utilization.py")
parser.add_argument("--odb", required=True)
options = parser.parse_args(arguments)

# CELL KINDS
TAP = re.compile(r"__tap\w*_\d+$")
FILL = re.compile(r"__fill_\d+$")
DECAP = re.compile(r"__decap_\d+$")


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


# DATABASE
if not os.path.isfile(options.odb):
    fail(f"{options.odb} is missing")
try:
    with open(options.odb, "rb") as handle:
        header = handle.read(8)
except OSError as error:
    fail(f"{options.odb} cannot be read: {error}")

# A file that is no database aborts read_db past any Python handler
if header != b"EHTABDAN":
    fail(f"{options.odb} is no OpenDB database")
database = odb.read_db(odb.dbDatabase.create(), options.odb)
if database is None or database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{options.odb} does not load")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def square_microns(value):
    return value / units ** 2


def box_area(box):
    return square_microns(box.dx() * box.dy())


# OUTLINE
die, core = block.getDieArea(), block.getCoreArea()
print(f"{block.getName()}: {options.odb}")
print(f"die: {die.dx() / units:.2f} x {die.dy() / units:.2f} um, {box_area(die):,.0f} um2")
print(f"core: {core.dx() / units:.2f} x {core.dy() / units:.2f} um, {box_area(core):,.0f} um2")

# MACROS
# Each master is listed on its own, so the SRAMs and the strips come apart
macro_area, macro_count = {}, {}
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        inside = max(min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin()), 0) * \
            max(min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin()), 0)
        name = instance.getMaster().getName()
        macro_area[name] = macro_area.get(name, 0.0) + square_microns(inside)
        macro_count[name] = macro_count.get(name, 0) + 1
listed = "; ".join(f"{macro_count[name]} {name} {macro_area[name]:,.0f} um2" for name in sorted(macro_area))
print(f"macros: {listed or 'none'}; {sum(macro_area.values()):,.0f} um2 in all")

# ROWS
rows = list(block.getRows())
if not rows:
    fail(f"{options.odb} has no rows")
row_area = sum(box_area(row.getBBox()) for row in rows)
free_area = box_area(core) - sum(macro_area.values())
print(f"rows: {len(rows):,} rows, {row_area:,.0f} um2 placeable; core minus macros {free_area:,.0f} um2, "
      f"of which the macro halo and other gaps without rows take {free_area - row_area:,.0f} um2")

# STANDARD CELLS
kinds = {"logic": [0, 0.0], "taps": [0, 0.0], "fill": [0, 0.0], "decap": [0, 0.0]}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    kind = "taps" if TAP.search(name) else "fill" if FILL.search(name) else "decap" if DECAP.search(name) else "logic"
    kinds[kind][0] += 1
    kinds[kind][1] += square_microns(master.getWidth() * master.getHeight())
if kinds["logic"][0] == 0:
    fail(f"{options.odb} has no standard cells besides taps, fill and decap")
print("cells: " + ", ".join(f"{kind} {count:,} cells {area:,.0f} um2" for kind, (count, area) in kinds.items()))

# UTILIZATION
used = kinds["logic"][1] + kinds["taps"][1]
print(f"utilization: {100 * used / row_area:.1f}% ({used:,.0f} of {row_area:,.0f} um2), the standard-cell area "
      f"without fill and decap over the row area")

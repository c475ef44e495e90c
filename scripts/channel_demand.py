import argparse
import re
import sys
from collections import defaultdict

import odb

# ARGUMENTS
# openroad -python passes on everything after the script name, "--" included
arguments = sys.argv[1:]
if arguments[:1] == ["--"]:
    arguments = arguments[1:]
parser = argparse.ArgumentParser(prog="channel_demand.py")
parser.add_argument("--odb", required=True, help="the top's database at or after global route")
parser.add_argument("--guide", required=True, help="the global route's guides of the same database")
parser.add_argument("--setup", default="flow/correlator_core/setup.tcl")
options = parser.parse_args(arguments)

HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap)_")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# SETTINGS
with open(options.setup) as handle:
    match = re.search(r"^set routing_layer_adjustments \{([^}]*)\}", handle.read(), re.M)
if not match:
    fail(f"no routing_layer_adjustments in {options.setup}")
words = match.group(1).split()
adjustments = {layer: float(value) for layer, value in zip(words[::2], words[1::2])}
if set(adjustments) != set(HORIZONTAL + VERTICAL):
    fail(f"adjustments for {' '.join(sorted(adjustments))}, expected met1 to met4")

# DATABASE
database = odb.dbDatabase.create()
try:
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
except Exception as error:
    fail(f"cannot read {options.odb}: {error}")
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


srams, strips = [], []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        box = instance.getBBox()
        entry = [microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        (strips if master.getName() == "correlator_strip" else srams).append(entry)
if len(srams) != 8 or len(strips) != 4:
    fail(f"{len(srams)} SRAMs and {len(strips)} strips, expected 8 and 4")
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (microns(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
rows = sorted({(box[1], box[3]) for box in srams})
columns = sorted({(box[0], box[2]) for box in srams})
if len(rows) != 4 or len(columns) != 2:
    fail(f"SRAMs in {len(rows)} rows and {len(columns)} columns, expected 4 and 2")
stack_x0 = min(box[0] for box in strips)
stack_x1 = max(box[2] for box in strips)
stack_y0 = min(box[1] for box in strips)
stack_y1 = max(box[3] for box in strips)
block_x1 = columns[1][1]

# REGIONS
# Horizontal channels are cut by vertical lines and count wires on met1 and
# met3; vertical ones are cut by horizontal lines and count met2 and met4.
regions = [
    ("SRAM south edge", "h", (core_x0, core_y0, block_x1, rows[0][0])),
    ("SRAM read rows 2-3", "h", (core_x0, rows[0][1], block_x1, rows[1][0])),
    ("SRAM write rows 1-2", "h", (core_x0, rows[1][1], block_x1, rows[2][0])),
    ("SRAM read rows 0-1", "h", (core_x0, rows[2][1], block_x1, rows[3][0])),
    ("SRAM north edge", "h", (core_x0, rows[3][1], block_x1, core_y1)),
    ("SRAM west channel", "v", (core_x0, core_y0, columns[0][0], core_y1)),
    ("SRAM column gap", "v", (columns[0][1], core_y0, columns[1][0], core_y1)),
    ("west band", "v", (block_x1, core_y0, stack_x0, core_y1)),
    ("east band", "v", (stack_x1, core_y0, core_x1, stack_y1)),
    ("north band", "h", (stack_x0, stack_y1, core_x1, core_y1)),
    ("south band", "h", (stack_x0, core_y0, stack_x1, stack_y0)),
]

# GUIDES
guides = defaultdict(list)
net = None
try:
    with open(options.guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5:
                x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
                guides[fields[4]].append((x0, y0, x1, y1, net))
except OSError as error:
    fail(f"cannot read {options.guide}: {error}")
if not any(guides[layer] for layer in HORIZONTAL + VERTICAL):
    fail(f"no guides on met1 to met4 in {options.guide}")


def tracks(layer, low, high):
    grid = block.findTrackGrid(database.getTech().findLayer(layer))
    if grid is None:
        fail(f"no track grid on {layer}")
    positions = grid.getGridY() if layer in HORIZONTAL else grid.getGridX()
    return sum(1 for position in positions if low <= microns(position) <= high)


# A guide box crosses a cut when it spans the cut line and lies inside the
# region across the cut. The guides are whole gcells, so a net is counted in
# the gcell row or column where its box runs.
def cut_demand(direction, box, position):
    x0, y0, x1, y1 = box
    counts = {}
    for layer in HORIZONTAL if direction == "h" else VERTICAL:
        nets = set()
        for gx0, gy0, gx1, gy1, name in guides[layer]:
            if direction == "h" and gx0 < position < gx1 and gy0 >= y0 - 0.5 and gy1 <= y1 + 0.5:
                nets.add(name)
            elif direction == "v" and gy0 < position < gy1 and gx0 >= x0 - 0.5 and gx1 <= x1 + 0.5:
                nets.add(name)
        counts[layer] = len(nets)
    return counts


def cell_area(box):
    x0, y0, x1, y1 = box
    area, row_area = 0.0, 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or NOT_LOGIC.search(master.getName()):
            continue
        bounds = instance.getBBox()
        x, y = microns(bounds.xMin() + bounds.xMax()) / 2, microns(bounds.yMin() + bounds.yMax()) / 2
        if x0 <= x < x1 and y0 <= y < y1:
            area += microns(master.getWidth()) * microns(master.getHeight())
    for row in block.getRows():
        bounds = row.getBBox()
        width = min(x1, microns(bounds.xMax())) - max(x0, microns(bounds.xMin()))
        height = min(y1, microns(bounds.yMax())) - max(y0, microns(bounds.yMin()))
        if width > 0 and height > 0:
            row_area += width * height
    return area, row_area


# REPORT
print(f"{options.odb}: reserves {' '.join(f'{layer} {value:g}' for layer, value in adjustments.items())}")
print(f"{'region':22} {'width um':>9} {'worst cut':>22} {'demand':>7} {'capacity':>9} {'use':>6} "
      f"{'cells um2':>10} {'rows um2':>10} {'density':>8}")
step = 6.9
for name, direction, box in regions:
    x0, y0, x1, y1 = box
    if direction == "h":
        width, low, high = y1 - y0, y0, y1
        positions = [x0 + step * (index + 0.5) for index in range(int((x1 - x0) / step))]
        layers = HORIZONTAL
    else:
        width, low, high = x1 - x0, x0, x1
        positions = [y0 + step * (index + 0.5) for index in range(int((y1 - y0) / step))]
        layers = VERTICAL
    if width <= 0 or not positions:
        fail(f"{name} has no extent")
    capacity = {layer: tracks(layer, low, high) * (1 - adjustments[layer]) for layer in layers}
    worst, where = None, None
    for position in positions:
        counts = cut_demand(direction, box, position)
        if worst is None or sum(counts.values()) > sum(worst.values()):
            worst, where = counts, position
    demand, supply = sum(worst.values()), sum(capacity.values())
    area, row_area = cell_area(box)
    axis = "x" if direction == "h" else "y"
    split = "+".join(str(worst[layer]) for layer in layers)
    print(f"{name:22} {width:9.2f} {axis + ' ' + format(where, '.0f') + ' (' + split + ')':>22} {demand:7d} "
          f"{supply:9.0f} {100 * demand / supply:5.0f}% {area:10.0f} {row_area:10.0f} "
          f"{(100 * area / row_area if row_area else 0):7.1f}%")

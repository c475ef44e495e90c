import argparse
import sys

import odb

arguments = sys.argv[1:]
if arguments[:1] == ["--"]:
    arguments = arguments[1:]
parser = argparse.ArgumentParser(prog="break_floorplan.py")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--fault", required=True,
                    choices=["turned_sram", "moved_sram", "moved_pin", "moved_clock_pin", "cut_chain", "no_rows"])
options = parser.parse_args(arguments)

database = odb.read_db(odb.dbDatabase.create(), options.odb)
block = database.getChip().getBlock()

# ONE SRAM TURNED
# Station 0 sits in the north row, mirrored so that its read port faces south
if options.fault == "turned_sram":
    sram = next(instance for instance in block.getInsts()
                if instance.getMaster().isBlock() and "g_station\\[0\\]" in instance.getName())
    corner = sram.getLocation()
    sram.setPlacementStatus("PLACED")
    sram.setOrient("R0")
    sram.setLocation(*corner)
    sram.setPlacementStatus("FIRM")
    print(f"{sram.getName()} turned to R0")

# ONE SRAM MOVED
# Station 3 sits in the east column, so its west face closes in on the column gap
if options.fault == "moved_sram":
    sram = next(instance for instance in block.getInsts()
                if instance.getMaster().isBlock() and "g_station\\[3\\]" in instance.getName())
    x, y = sram.getLocation()
    sram.setPlacementStatus("PLACED")
    sram.setLocation(x - 20 * block.getDbUnitsPerMicron(), y)
    sram.setPlacementStatus("FIRM")
    print(f"{sram.getName()} moved 20 um west")

# ONE ROW PIN ON THE EAST EDGE
if options.fault == "moved_pin":
    pin = block.findBTerm("row_a_data[0]").getBPins()[0]
    box = list(pin.getBoxes())[0]
    layer, width, bottom, top = box.getTechLayer(), box.getDX(), box.yMin(), box.yMax()
    east = block.getDieArea().xMax()
    odb.dbBox.destroy(box)
    odb.dbBox_create(pin, layer, east - width, bottom, east, top)
    print(f"row_a_data[0] moved to x {east / block.getDbUnitsPerMicron():.2f} um")

# CLOCK PIN AWAY FROM THE CORNER
if options.fault == "moved_clock_pin":
    pin = block.findBTerm("core_clk").getBPins()[0]
    box = list(pin.getBoxes())[0]
    layer, width, bottom, top = box.getTechLayer(), box.getDX(), box.yMin(), box.yMax()
    x = block.getDieArea().xMin() + 150 * block.getDbUnitsPerMicron()
    odb.dbBox.destroy(box)
    odb.dbBox_create(pin, layer, x, bottom, x + width, top)
    print(f"core_clk moved to x {x / block.getDbUnitsPerMicron():.2f} um")

# ONE CHAIN CUT
# The scan data pin of the middle flop, by name, among those that are stitched
if options.fault == "cut_chain":
    stitched = sorted((instance for instance in block.getInsts()
                       if instance.findITerm("SCD") is not None and instance.findITerm("SCD").getNet() is not None),
                      key=lambda instance: instance.getName())
    if not stitched:
        sys.exit("no stitched scan flop to cut")
    flop = stitched[len(stitched) // 2]
    flop.findITerm("SCD").disconnect()
    print(f"{flop.getName()} SCD disconnected")

# NO ROWS
if options.fault == "no_rows":
    rows = list(block.getRows())
    for row in rows:
        odb.dbRow.destroy(row)
    print(f"{len(rows)} rows removed")

odb.write_db(database, options.out)

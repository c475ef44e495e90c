import csv

import pya

# Each gcell is drawn in the colour of its fullest layer's share of tracks
# taken (layer reserve, power grid and wires), macros as outlines
bins = [
    (0.0, 70.0, 0x2c3e8c, "under 70%"),
    (70.0, 80.0, 0x1f9e89, "70 to 80%"),
    (80.0, 90.0, 0xb5de2b, "80 to 90%"),
    (90.0, 100.0, 0xfd9a44, "90 to 100%"),
    (100.0, 100.5, 0xe8482c, "full"),
    (100.5, 1.0e9, 0xff00ff, "overflow"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0, label) for index, (_, _, _, label) in enumerate(bins)]
macro_layer = layout.layer(100, 0, "macros")

with open(gcells_file) as handle:
    for row in csv.DictReader(handle):
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if row["kind"] == "macro":
            outline = pya.DPolygon(box).to_itype(layout.dbu)
            top.shapes(macro_layer).insert(pya.Region(outline).edges())
            continue
        taken = float(row["taken_pct"])
        index = next(index for index, (low, high, _, _) in enumerate(bins) if low <= taken < high)
        top.shapes(bin_layers[index]).insert(box)

view = pya.LayoutView()
cellview_index = view.create_layout(False)
view.cellview(cellview_index).layout().assign(layout)
view.select_cell(view.cellview(cellview_index).layout().top_cell().cell_index(), cellview_index)
for index, (_, _, colour, _) in enumerate(bins):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@{cellview_index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"100/0@{cellview_index + 1}"
properties.frame_color = 0xffffff
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
width = int(image_width)
extent = layout.top_cell().dbbox()
view.save_image(image_file, width, int(width * extent.height() / extent.width()) + 40)

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.add_missing_layers()

# Top-level wires on met2 to met4 only. The macros stay closed and show as
# their outlines, and the met5 straps, which cover the whole die, are hidden.
shown = {(69, 20), (70, 20), (71, 20)}
layout = view.cellview(0).layout()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index())
    properties.visible = (info.layer, info.datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#000000")
die = view.cellview(0).cell.dbbox()
width = int(image_width)
view.zoom_fit()
view.save_image(image_file, width, int(width * die.height() / die.width()) + 40)

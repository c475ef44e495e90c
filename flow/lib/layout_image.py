import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [technology_lef, cell_lef]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Only cell outlines, rails, straps and block pins are shown, so that the rows
# and the pin positions read clearly
shown = {"OUTLINE", "met1", "met4", "met2.PIN", "met3.PIN", "met4.PIN"}
layout = view.cellview(0).layout()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = layout.get_info(properties.layer_index()).name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

die = view.cellview(0).cell.dbbox()
width = int(image_width)
view.zoom_fit()
view.save_image(image_file, width, int(width * die.height() / die.width()) + 40)

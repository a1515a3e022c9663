import pya

# design from DEF with the cells' and memories' LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = layer_map
layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = layout.top_cell()
view.load_layer_props(layer_properties)
view.add_missing_layers()
view.max_hier()

# the top's TopMetal2 straps would cover everything below them
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.name.startswith("TopMetal2") or properties.name.startswith("TopVia2"):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = layout.top_cell().dbbox()
width = 1200
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)

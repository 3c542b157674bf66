"""Layout picture of a placed level, run as klayout -zz -r flow/picture.py -rd folder=DIR."""

import pya

folder = folder  # noqa: F821  (set by klayout -rd)
options = pya.LoadLayoutOptions()
config = options.lefdef_config
with open(f"{folder}/lefs.txt") as handle:
    config.lef_files = [line.strip() for line in handle if line.strip()]
config.read_lef_with_def = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(f"{folder}/3_place.def", options, True)
view.max_hier()

# Vias and the layers of the supply straps hide the cells, so they are left out
hidden = ("V", "M5", "M6", "M7", "M8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    if name.startswith(hidden) and not name.endswith(".PIN"):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
width = 800 if box.width() >= box.height() else max(200, int(800 * box.width() / box.height()))
height = 800 if box.height() >= box.width() else max(200, int(800 * box.height() / box.width()))
view.resize(width, height)
view.zoom_fit()
view.save_image(f"{folder}/3_place.png", width, height)

"""Layout picture of a level, run as klayout -zz -r flow/picture.py -rd folder=DIR [-rd stage=STAGE].

The folder holds STAGE.def (3_place by default) and lefs.txt. A placed
stage hides the vias and the supply straps' layers, so that the cells show;
a routed stage (6_final) hides only the vias and the layers above M6, so
that the signal wiring shows.
"""

import pya

folder = folder  # noqa: F821  (set by klayout -rd)
try:
    stage = stage  # noqa: F821  (set by klayout -rd)
except NameError:
    stage = "3_place"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
with open(f"{folder}/lefs.txt") as handle:
    config.lef_files = [line.strip() for line in handle if line.strip()]
config.read_lef_with_def = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(f"{folder}/{stage}.def", options, True)
view.max_hier()

# Vias and the layers of the supply straps hide the cells, so they are left out
if stage == "3_place":
    hidden = ("V", "M5", "M6", "M7", "M8", "M9")
else:
    hidden = ("V", "M7", "M8", "M9")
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
view.save_image(f"{folder}/{stage}.png", width, height)

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a layout to a PNG picture.")
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier()

# the top metals carry the supply straps, which would hide the slices, the memories and the band
# under them; labels are left out too
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.name.startswith(("TopMetal", "TopVia")) or properties.name.endswith((".text", ".label")):
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()

# the height follows the die's aspect, so that no band of empty canvas is drawn
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.output, arguments.width, height)
print(f"{arguments.output}: {arguments.width} x {height} pixels of {box.width():.0f} x {box.height():.0f} um")

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the floorplan of the top from its GDS to a PNG picture.")
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

source = db.Layout()
source.read(arguments.gds)
top = source.top_cell()
die = top.dbbox()

# blocks and cells of the top, found by their cell names
slices = []
buffers = []
taps = []
cells = []
for inst in top.each_inst():
    name = inst.cell.name
    if name == "corr_slice":
        slices.append(inst)
    elif name.startswith("RM_IHPSG13_2P_"):
        buffers.append(inst)
    elif name.startswith("RM_IHPSG13_1P_"):
        taps.append(inst)
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        cells.append(inst)
if len(slices) != 4 or len(buffers) != 4 or len(taps) != 1:
    raise SystemExit(f"expected 4 slices, 4 sample-buffer macros and 1 tap memory, "
                     f"found {len(slices)}, {len(buffers)} and {len(taps)}")
slices.sort(key=lambda inst: inst.dbbox().left)
buffers.sort(key=lambda inst: inst.dbbox().left)

# the picture is drawn as a layout of its own, one layer for each kind of shape
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("rxbb")
kinds = ["outline", "corner", "slice", "cells", "memory", "pin_edge", "mark", "pins", "labels"]
layer = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}


def add(kind, box):
    canvas.shapes(layer[kind]).insert(box)


def label(text, x, y, halign=db.HAlign.HAlignCenter):
    shape = db.DText(text, db.DTrans(x, y))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    canvas.shapes(layer["labels"]).insert(shape)


def edge_strip(cell, trans, depth):
    box = cell.dbbox()
    return trans * db.DBox(box.left, box.bottom, box.right, box.bottom + depth)


add("outline", die)

# standard cells of the top and of every slice, as a light texture
texture = db.Region()
for inst in cells:
    texture.insert(inst.bbox())
slice_cell = slices[0].cell
slice_cells = []
accumulator = None
for inst in slice_cell.each_inst():
    name = inst.cell.name
    if name.startswith("RM_IHPSG13_"):
        accumulator = inst
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        slice_cells.append(inst.dbbox())
if accumulator is None:
    raise SystemExit("the slice holds no accumulator memory")

# Each slice carries its accumulator at the north edge, its pin edge and a mark at its own
# origin, so that a turned or mirrored slice shows.
mark_size = 70.0
for phase, inst in enumerate(slices):
    trans = inst.dcplx_trans
    add("slice", inst.dbbox())
    for box in slice_cells:
        texture.insert((trans * box).to_itype(picture.dbu))
    add("memory", trans * accumulator.dbbox())
    add("pin_edge", edge_strip(slice_cell, trans, 12.0))
    origin = slice_cell.dbbox().p1
    mark = db.DPolygon([origin, origin + db.DVector(mark_size, 0), origin + db.DVector(0, mark_size)])
    canvas.shapes(layer["mark"]).insert(trans * mark)
    box = inst.dbbox()
    label(f"slice {phase}", box.center().x, box.bottom + 0.42 * box.height())

# rows of cells run together, so that the texture carries no frame for every row
joint = round(5.0 / picture.dbu)
canvas.shapes(layer["cells"]).insert(texture.sized(joint, joint).merged())

# The memories of the band are turned over (MX), so their pin edge, the bottom one in the
# macro's own frame, faces north.
for inst in buffers + taps:
    add("memory", inst.dbbox())
    add("pin_edge", edge_strip(inst.cell, inst.dcplx_trans, 12.0))
    box = inst.dbbox()
    label("buffer" if inst in buffers else "tap memory", box.center().x, box.center().y)

# the ADC corner, west of the sample buffer and below the slices
band_top = min(inst.dbbox().bottom for inst in slices)
corner = db.DBox(die.left, die.bottom, buffers[0].dbbox().left, band_top)
add("corner", corner)
label("ADC\ncorner", corner.center().x, corner.bottom + 0.6 * corner.height())

# pins from the GDS labels of the top, widened so that they show at this scale
pin_width = 10.0
pin_depth = 24.0
sides = {}
for index in source.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        point = shape.dtext.trans.disp
        name = shape.dtext.string.split("[")[0]
        if name in ("VDD", "VSS"):
            continue
        if point.y <= die.bottom + 1.0:
            side = "south"
            box = db.DBox(point.x - pin_width / 2, die.bottom, point.x + pin_width / 2, die.bottom + pin_depth)
        elif point.x >= die.right - 1.0:
            side = "east"
            box = db.DBox(die.right - pin_depth, point.y - pin_width / 2, die.right, point.y + pin_width / 2)
        elif point.x <= die.left + 1.0:
            side = "west"
            box = db.DBox(die.left, point.y - pin_width / 2, die.left + pin_depth, point.y + pin_width / 2)
        else:
            continue
        add("pins", box)
        names, extent = sides.get(side, (set(), db.DBox()))
        sides[side] = (names | {name}, extent + box)
if "adc_data" not in sides.get("south", (set(),))[0] or not {"cmd_data", "rx_data"} <= sides.get("east", (set(),))[0]:
    raise SystemExit("the ADC pins must lie on the south edge and the MAC pins on the east edge")
label("ADC pins", sides["south"][1].center().x, die.bottom + 50.0)
label("MAC pins", die.right - 40.0, sides["east"][1].center().y, db.HAlign.HAlignRight)

# colours by layer: fill, frame, dither pattern (0 solid, 1 hollow, 2 and up stipples)
style = {
    "outline": (0xffffff, 0x404040, 1),
    "corner": (0xe0a000, 0xb07800, 5),
    "cells": (0x6e6e6e, 0xc8c8c8, 3),
    "slice": (0xcfe3f7, 0x2f6aa8, 0),
    "memory": (0xd98c8c, 0x8c2f2f, 0),
    "pin_edge": (0x303030, 0x303030, 0),
    "mark": (0x2f6aa8, 0x2f6aa8, 0),
    "pins": (0x1a9641, 0x1a9641, 0),
    "labels": (0x000000, 0x000000, 0),
}

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, kind in enumerate(kinds, 1):
    fill, frame, dither = style[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.max_hier()

# a margin of a few pixels round the die, and the height from its aspect
margin = 0.01 * die.width()
frame = die.enlarged(margin, margin)
height = max(1, round(arguments.width * frame.height() / frame.width()))
view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, frame, False)
print(f"{arguments.output}: {arguments.width} x {height} pixels of {die.width():.0f} x {die.height():.0f} um")

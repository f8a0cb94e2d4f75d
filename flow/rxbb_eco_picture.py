import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser(description="Draw a close view of a metal-only ECO on the routed top, with the "
                                             "shapes that it adds and removes marked.")
parser.add_argument("--before", required=True, help="GDS of the start layout")
parser.add_argument("--after", required=True, help="GDS of the ECO")
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF, which places the named cells")
parser.add_argument("--changes", required=True,
                    help="the ECO edit's list of pins that leave or join a net, whose cells and ties are framed")
parser.add_argument("--margin", type=float, default=6.0, help="um around the changed shapes and the named cells")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# routing layers of the kit's GDS, bottom up
routing = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50),
           ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134)]


def load(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        raise SystemExit(f"{path} has no top cell")
    return layout


before = load(arguments.before)
after = load(arguments.after)


# named cells, each the box of its master in the GDS at its DEF place and orientation
def placed_cells(path, names):
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for name in names:
        match = re.search(r"\n\s*- " + re.escape(name) + r" (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                          text)
        if match is None:
            raise SystemExit(f"{name} is not placed in {path}")
        master = after.cell(match.group(1))
        if master is None:
            raise SystemExit(f"{match.group(1)} is not in {arguments.after}")
        size = master.dbbox()
        width, height = (size.height(), size.width()) if match.group(4) in ("E", "W", "FE", "FW") else \
            (size.width(), size.height())
        left, bottom = int(match.group(2)) / scale, int(match.group(3)) / scale
        boxes[name] = db.DBox(left, bottom, left + width, bottom + height)
        masters[name] = match.group(1)
    return boxes


# the cells whose pins change net, and the tie cells that drive a net that gains a pin
moved = []
gained = set()
pins = []
with open(arguments.changes) as source:
    for line in source:
        words = line.split("\t")
        if len(words) < 4:
            continue
        if words[0] in ("lost", "gained"):
            moved.append(words[2])
            if words[0] == "gained":
                gained.add(words[1])
        elif words[0] == "pin":
            pins.append(words[1:4])
ties = [cell for net, cell, pin in pins if net in gained and pin in ("L_HI", "L_LO")]
names = list(dict.fromkeys(moved + ties))
if not moved:
    raise SystemExit(f"{arguments.changes} lists no pin that changes net")

masters = {}
cells = placed_cells(arguments.def_file, names)
window = db.DBox()
for box in cells.values():
    window += box
window = window.enlarged(arguments.margin, arguments.margin)


# shapes of one layer, flattened, inside a box
def region(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    shapes = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    return shapes.merged() & db.Region(box.to_itype(layout.dbu))


# the view grows to hold every changed shape that reaches into it
for _ in range(3):
    grown = window
    for _, number in routing:
        change = region(before, number, window) ^ region(after, number, window)
        if not change.is_empty():
            grown += change.bbox().to_dtype(after.dbu).enlarged(arguments.margin, arguments.margin)
    if grown == window:
        break
    window = grown

added = {}
removed = {}
for name, number in routing:
    old = region(before, number, window)
    new = region(after, number, window)
    added[name] = new - old
    removed[name] = old - new

# the view, with marks on layers of their own
top = after.top_cell()
marks = {name: after.layer(1000 + number, 0) for number, name in enumerate(["added", "removed", "cell", "label"])}
# marks are drawn a little larger than the shapes, so that a via or a short stub still shows
grow = round(0.1 / after.dbu)
for name in added:
    top.shapes(marks["added"]).insert(added[name].sized(grow))
    top.shapes(marks["removed"]).insert(removed[name].sized(grow))
font = db.TextGenerator.default_generator()
for name, box in cells.items():
    outer = db.Region(box.to_itype(after.dbu))
    top.shapes(marks["cell"]).insert(outer - outer.sized(-round(0.15 / after.dbu)))
    short = name.replace("$", " ").split()[0]
    glyphs = font.text(f"{short} ({masters[name]})", after.dbu, 0.5 / 0.7)
    shift = db.Trans(round(box.left / after.dbu), round((box.top + 0.2) / after.dbu))
    top.shapes(marks["label"]).insert(glyphs.transformed(shift))

view = lay.LayoutView()
view.show_layout(after, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.max_hier()
view.clear_layers()

# colours by layer: source, fill, frame, dither pattern (0 solid, 1 hollow, 2 and up stipples)
layers = [
    ("8/0", 0xd0e2f8, 0x8ab0e0, 2),
    ("10/0", 0xd8d8d8, 0x909090, 1),
    ("30/0", 0xe8c0c0, 0xc05050, 1),
    ("50/0", 0xc8e0b0, 0x5a9a2a, 1),
    ("67/0", 0xf0e8a0, 0xa89400, 1),
    ("1000/0", 0x00a040, 0x006020, 0),
    ("1001/0", 0xff2020, 0xd00000, 1),
    ("1002/0", 0x000000, 0x000000, 0),
    ("1003/0", 0x000000, 0x000000, 0),
]
for source, fill, edge, dither in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = fill
    properties.frame_color = edge
    properties.dither_pattern = dither
    properties.width = 2 if source == "1001/0" else 1
    view.insert_layer(view.end_layers(), properties)

width = arguments.width
height = round(width * window.height() / window.width())
pixels = view.get_pixels_with_options(width, height, 1, 2, 0, window)
picture = numpy.frombuffer(pixels.to_bytes()[8:], dtype=numpy.uint32).reshape(height, width).copy()

header = numpy.array([width, height], dtype=numpy.uint32).tobytes()
png = lay.PixelBuffer.from_bytes(header + picture.tobytes()).to_png_data()
text = (b"Comment\0generated by flow/rxbb_eco_picture.py from " + arguments.before.encode() + b" and "
        + arguments.after.encode())
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(arguments.output, "wb") as output:
    output.write(png[:33] + chunk + png[33:])

print(f"{arguments.output}: {width} x {height} pixels of {window.width():.1f} x {window.height():.1f} um "
      f"at ({window.left:.1f}, {window.bottom:.1f})")
for name, _ in routing:
    if not (added[name].is_empty() and removed[name].is_empty()):
        print(f"{name}: {added[name].count()} shapes added ({added[name].area() * after.dbu ** 2:.3f} um2), "
              f"{removed[name].count()} removed ({removed[name].area() * before.dbu ** 2:.3f} um2)")

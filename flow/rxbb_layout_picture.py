import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser(description="Render the routed top from its GDS, with two close views of its rows.")
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
parser.add_argument("--output", required=True)
parser.add_argument("--def", dest="def_file", help="the top's DEF, whose spare cells are framed")
parser.add_argument("--slice-def", help="the slice's DEF, whose spare cells are framed in every slice")
parser.add_argument("--spare-prefix", default="spare_")
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, False)
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()

# slices and memories, found by their cell names
slices = sorted((inst for inst in top.each_inst() if inst.cell.name == "corr_slice"), key=lambda inst: inst.dbbox().left)
buffers = sorted((inst for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_2P_")),
                 key=lambda inst: inst.dbbox().left)
taps = [inst for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_1P_")]
if len(slices) != 4 or len(buffers) != 4 or len(taps) != 1:
    raise SystemExit(f"expected 4 slices, 4 sample-buffer macros and 1 tap memory, "
                     f"found {len(slices)}, {len(buffers)} and {len(taps)}")
slice_cell = slices[0].cell
accumulators = [inst for inst in slice_cell.each_inst() if inst.cell.name.startswith("RM_IHPSG13_")]
if len(accumulators) != 1:
    raise SystemExit(f"expected one accumulator memory in the slice, found {len(accumulators)}")
accumulator = accumulators[0]

# The die and the slice carry a placement boundary of their own on the layer that outlines every
# cell. It is removed from the copy in memory, so that only cells and macros are filled.
boundary = layout.find_layer(189, 4)
if boundary is None:
    raise SystemExit("the GDS has no placement boundaries (189/4)")
top.shapes(boundary).clear()
slice_cell.shapes(boundary).clear()

fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(("sg13g2_fill_", "sg13g2_decap_"))]

# marks and labels go on layers of their own, one set for each view
marks = {name: layout.layer(1000 + number, 0) for number, name in
         enumerate(["die", "slice", "memory", "window", "label", "close_label", "spare"])}
font = db.TextGenerator.default_generator()


def label(text, x, y, height, layer, anchor="center"):
    glyphs = font.text(text, layout.dbu, height / 0.7)
    box = glyphs.bbox()
    dx = {"center": -box.center().x, "left": -box.left, "right": -box.right}[anchor]
    shift = db.Trans(round(x / layout.dbu) + dx, round(y / layout.dbu) - box.center().y)
    top.shapes(marks[layer]).insert(glyphs.transformed(shift))


def frame(box, width, layer):
    outer = db.Region(box.to_itype(layout.dbu))
    inner = db.Region(box.enlarged(-width, -width).to_itype(layout.dbu))
    top.shapes(marks[layer]).insert(outer - inner)


# die, slices and memories outlined, and named
frame(die, 3.0, "die")
for phase, inst in enumerate(slices):
    box = inst.dbbox()
    frame(box, 5.0, "slice")
    frame(inst.dcplx_trans * accumulator.dbbox(), 3.0, "memory")
    label(f"slice {phase}", box.center().x, box.bottom + 0.33 * box.height(), 40.0, "label")
for inst in buffers + taps:
    box = inst.dbbox()
    frame(box, 3.0, "memory")
    label("sample buffer" if inst in buffers else "tap memory", box.center().x, box.center().y, 30.0, "label")
corner = db.DBox(die.left, die.bottom, buffers[0].dbbox().left, slices[0].dbbox().bottom)
label("ADC corner", corner.center().x, corner.center().y - 60.0, 30.0, "label")


# spare clusters, each the box of its cells in the DEF, the cell sizes taken from the GDS
def spare_clusters(path):
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    components = text[start:text.index("\nEND COMPONENTS", start)]
    pattern = re.compile(r"- (" + re.escape(arguments.spare_prefix) + r"\d+_\d+)_\S* (\S+)[^;]*?\+ (?:PLACED|FIXED) "
                         r"\( (-?\d+) (-?\d+) \)")
    boxes = {}
    for name, master, x, y in pattern.findall(components):
        size = layout.cell(master).dbbox()
        left, bottom = int(x) / scale, int(y) / scale
        box = db.DBox(left, bottom, left + size.width(), bottom + size.height())
        boxes[name] = boxes[name] + box if name in boxes else box
    return list(boxes.values())


spares = []
if arguments.def_file:
    spares += spare_clusters(arguments.def_file)
if arguments.slice_def:
    inside = spare_clusters(arguments.slice_def)
    spares += [inst.dcplx_trans * box for inst in slices for box in inside]
for box in spares:
    frame(box.enlarged(8.0, 8.0), 3.0, "spare")

# The close views: band rows above the pin edge of the second sample-buffer macro, and slice rows
# below the pin edge of the accumulator in slice 1, each reaching a little into its macro.
window_width = 100.0
window_height = 50.0
into_macro = 6.0
buffer_box = buffers[1].dbbox()
accumulator_box = slices[1].dcplx_trans * accumulator.dbbox()
windows = [
    ("A", "band rows above a sample-buffer macro", "sample buffer", buffer_box,
     db.DBox(buffer_box.center().x - window_width / 2, buffer_box.top - into_macro,
             buffer_box.center().x + window_width / 2, buffer_box.top - into_macro + window_height)),
    ("B", "slice 1 rows below its accumulator", "accumulator", accumulator_box,
     db.DBox(accumulator_box.center().x - window_width / 2, accumulator_box.bottom + into_macro - window_height,
             accumulator_box.center().x + window_width / 2, accumulator_box.bottom + into_macro)),
]
for name, _, macro_name, macro, box in windows:
    frame(box.enlarged(6.0, 6.0), 4.0, "window")
    label(name, box.right + 20.0, box.top + 20.0, 36.0, "window", "left")
    edge = macro & box
    frame(edge, 0.25, "close_label")
    label(f"{macro_name} macro", edge.center().x, edge.center().y, 2.0, "close_label")

# colours by layer: source, fill, frame, dither pattern (0 solid, 1 hollow, 2 and up stipples)
overview_layers = [
    ("189/4", 0xbfb6a4, 0xbfb6a4, 0),
    ("134/0", 0x8e5ca8, 0x8e5ca8, 0),
    ("126/0", 0xe08a2e, 0xe08a2e, 0),
    ("1002/0", 0x9c3d2e, 0x9c3d2e, 0),
    ("1001/0", 0x1f4e8c, 0x1f4e8c, 0),
    ("1000/0", 0x404040, 0x404040, 0),
    ("1003/0", 0xd01c8b, 0xd01c8b, 0),
    ("1004/0", 0x000000, 0x000000, 0),
    ("1006/0", 0x00a040, 0x00a040, 0),
]
close_layers = [
    ("1/0", 0x5fbf5f, 0x3f8f3f, 5),
    ("5/0", 0xd0453a, 0xd0453a, 0),
    ("189/4", 0xffffff, 0x505050, 1),
    ("8/0", 0x3a7bd5, 0x3a7bd5, 2),
    ("10/0", 0x9a9a9a, 0x707070, 1),
    ("30/0", 0xc05050, 0xc05050, 1),
    ("50/0", 0x5a9a2a, 0x5a9a2a, 1),
    ("67/0", 0xc8b400, 0xa89400, 3),
    ("126/0", 0xe08a2e, 0xb06010, 4),
    ("134/0", 0x8e5ca8, 0x6e3c88, 6),
    ("1005/0", 0x000000, 0x000000, 0),
]


def show(layers):
    view.clear_layers()
    for source, fill, edge, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = fill
        properties.frame_color = edge
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)


def render(box, width, height):
    pixels = view.get_pixels_with_options(width, height, 1, 2, 0, box)
    raw = pixels.to_bytes()
    return numpy.frombuffer(raw[8:], dtype=numpy.uint32).reshape(height, width).copy()


view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# whole die, with the fill cells hidden so that the rows show how full they are
for index in fill_cells:
    view.hide_cell(index, 0)
show(overview_layers)
margin = 0.01 * die.width()
overview_box = die.enlarged(margin, margin)
width = arguments.width
overview_height = round(width * overview_box.height() / overview_box.width())
overview = render(overview_box, width, overview_height)

# the close views, fill cells included
view.show_all_cells()
show(close_layers)
gap = 20
close_width = (width - gap) // 2
close_height = round(close_width * window_height / window_width)
closes = [render(window[-1], close_width, close_height) for window in windows]

# captions, drawn in a layout of their own below each view
def caption(text, width, height):
    sheet = db.Layout()
    sheet.dbu = layout.dbu
    cell = sheet.create_cell("caption")
    cell.shapes(sheet.layer(1, 0)).insert(font.text(text, sheet.dbu, 1.0 / 0.7))
    caption_view = lay.LayoutView()
    caption_view.show_layout(sheet, False)
    caption_view.clear_layers()
    properties = lay.LayerPropertiesNode()
    properties.source = "1/0@1"
    properties.fill_color = 0x202020
    properties.frame_color = 0x202020
    properties.width = 0
    caption_view.insert_layer(caption_view.end_layers(), properties)
    caption_view.set_config("background-color", "#ffffff")
    caption_view.set_config("grid-visible", "false")
    caption_view.max_hier()
    scale = 1.6 / height
    box = db.DBox(-0.5, -0.3, -0.5 + width * scale, -0.3 + height * scale)
    pixels = caption_view.get_pixels_with_options(width, height, 1, 2, 0, box)
    return numpy.frombuffer(pixels.to_bytes()[8:], dtype=numpy.uint32).reshape(height, width).copy()


line = 24
overview_text = (f"rxbb, routed: {die.width():.0f} x {die.height():.0f} um. Cells tan (fill hidden), "
                 "TopMetal2 straps purple, TopMetal1 straps orange"
                 + (f", {len(spares)} spare clusters green" if spares else ""))
close_text = "Activ green, GatPoly red, Metal1 blue, Metal2 to Metal4 outlined, Metal5 yellow, TopMetal1 orange, TopMetal2 purple"

white = numpy.uint32(0xffffffff)
rows = [overview, caption(overview_text, width, line), numpy.full((gap // 2, width), white, dtype=numpy.uint32)]
views = numpy.full((close_height + line, width), white, dtype=numpy.uint32)
for index, close in enumerate(closes):
    name, text, _, _, box = windows[index]
    left = index * (close_width + gap)
    views[:line, left:left + close_width] = caption(f"{name}: {text}, {box.width():.0f} x {box.height():.0f} um",
                                                    close_width, line)
    views[line:, left:left + close_width] = close
rows += [views, caption(close_text, width, line)]
picture = numpy.vstack(rows)

# the PNG says where it came from in a text chunk after its header chunk
header = numpy.array([picture.shape[1], picture.shape[0]], dtype=numpy.uint32).tobytes()
png = lay.PixelBuffer.from_bytes(header + picture.tobytes()).to_png_data()
text = b"Comment\0generated by flow/rxbb_layout_picture.py from " + arguments.gds.encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(arguments.output, "wb") as output:
    output.write(png[:33] + chunk + png[33:])
print(f"{arguments.output}: {picture.shape[1]} x {picture.shape[0]} pixels of {die.width():.0f} x {die.height():.0f} um")

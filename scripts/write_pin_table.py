import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write a level's pin table from a released abstract and routed DEF.")
parser.add_argument("--lef", required=True, help="the released abstract, whose pins the chip takes")
parser.add_argument("--def", dest="def_file", required=True, help="the released routed DEF, for the core")
parser.add_argument("--release-build", required=True, help="the release's build folder, named in the table")
parser.add_argument("--output", required=True, help="the table, flow/NAME_pins.csv")
arguments = parser.parse_args()

DBU = 1000


def fail(message):
    sys.exit(f"write_pin_table: {message}")


def read(path):
    with open(path, "rb") as handle:
        raw = handle.read()
    return raw.decode(), hashlib.sha256(raw).hexdigest()[:16]


def nanometres(text):
    value = float(text) * DBU
    if abs(value - round(value)) > 1e-6:
        fail(f"{text} um is off the {1 / DBU} um grid")
    return round(value)


def microns(value):
    return f"{value / DBU:.3f}"


lef_text, lef_digest = read(arguments.lef)
def_text, def_digest = read(arguments.def_file)

# die and signal pins of the abstract, one rectangle each
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
if not size:
    fail(f"{arguments.lef} gives no SIZE")
width = nanometres(size.group(1))
height = nanometres(size.group(2))

pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
    name, body = match.groups()
    use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] in ("RECT", "POLYGON"):
            if words[0] == "POLYGON" or len(words) != 5:
                fail(f"pin {name} has a shape other than one rectangle: {line.strip()}")
            shapes.append((layer, *map(nanometres, words[1:5])))
    if len(shapes) != 1:
        fail(f"pin {name} has {len(shapes)} shapes in {arguments.lef}, where the table takes one")
    pins[name] = shapes[0]
if not pins:
    fail(f"{arguments.lef} holds no signal pin")


def edge_of(name, shape):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in
             (("south", y0 == 0), ("north", y1 == height), ("west", x0 == 0), ("east", x1 == width)) if touches]
    if len(edges) != 1:
        fail(f"pin {name} touches {len(edges)} edges of the outline, where it must touch one")
    return edges[0]


# die and core of the routed DEF, which must hold the abstract's die and pins
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
if not units or int(units.group(1)) != DBU:
    fail(f"{arguments.def_file} is not in units of {1 / DBU} um")
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
if not die or tuple(map(int, die.groups())) != (0, 0, width, height):
    fail(f"the die of {arguments.def_file} is not the abstract's 0 0 {width} {height}")

# the core is the extent of the rows, each one site high
rows = [tuple(map(int, match.groups())) for match in
        re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", def_text, re.M)]
if len(rows) != len(re.findall(r"^ROW ", def_text, re.M)) or len(rows) < 2:
    fail(f"{arguments.def_file} has no rows, or rows that are not single lines of sites")
heights = sorted({y for _, y, _, _ in rows})
row_height = min(b - a for a, b in zip(heights, heights[1:]))
core = (min(x for x, _, _, _ in rows), heights[0],
        max(x + columns * step for x, _, columns, step in rows), heights[-1] + row_height)

section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S)
if not section:
    fail(f"{arguments.def_file} has no PINS section")
placed = {}
for entry in section.group(1).split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    origin = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(layers) != 1 or not origin or origin.group(3) != "N":
        fail(f"pin {name.group(1)} of {arguments.def_file} is not one rectangle placed N")
    layer, *box = layers[0]
    x, y = int(origin.group(1)), int(origin.group(2))
    box = list(map(int, box))
    placed[name.group(1)] = (layer, x + box[0], y + box[1], x + box[2], y + box[3])

faults = [f"{name} differs: abstract {pins[name]}, DEF {placed.get(name)}" for name in pins
          if placed.get(name) != pins[name]]
faults += [f"{name} is in the DEF and not in the abstract" for name in placed if name not in pins]
if faults:
    fail(f"the abstract and the DEF disagree on {len(faults)} pins:\n  " + "\n  ".join(faults[:10]))

# pins in order along each edge, from the southwest corner
EDGES = ("south", "west", "east", "north")


def position(name):
    edge = edge_of(name, pins[name])
    _, x0, y0, _, _ = pins[name]
    return EDGES.index(edge), x0 if edge in ("south", "north") else y0


root = arguments.release_build
lines = [
    f"# generated by make pin-tables RELEASE_BUILD=DIR from DIR/{os.path.relpath(arguments.lef, root)} "
    f"(SHA-256 {lef_digest}) and DIR/{os.path.relpath(arguments.def_file, root)} (SHA-256 {def_digest}); do not edit",
    "kind,name,edge,layer,x0,y0,x1,y1",
    f"outline,die,,,{microns(0)},{microns(0)},{microns(width)},{microns(height)}",
    f"outline,core,,,{','.join(map(microns, core))}",
]
for name in sorted(pins, key=position):
    layer, *box = pins[name]
    lines.append(f"pin,{name},{edge_of(name, pins[name])},{layer},{','.join(map(microns, box))}")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"write_pin_table: {len(pins)} signal pins, die {microns(width)} x {microns(height)} um, "
      f"core {' '.join(map(microns, core))} um, written to {arguments.output}")

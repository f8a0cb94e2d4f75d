import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, help="layer map of LEF and DEF layers to GDS")
parser.add_argument("--allow-empty", default="", help="pattern of cell names that may stay empty")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# cell layouts, one library each
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
drawn = {cell.name for library in libraries for cell in library.each_cell() if not cell.is_empty()}

# the DEF with every macro taken from the layouts and none from its LEF abstract. LEF paths
# are given whole, so that no via is lost to a path that counts from the DEF's folder.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# every placed cell must have come with its layout; only the memory's placeholders may be empty
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
missing = set()
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.name.startswith("VIA") or (allowed and allowed.fullmatch(cell.name)):
        continue
    if cell.is_empty() and cell.name not in drawn:
        missing.add(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# pin shapes of the top cell on the pin datatype, each with its label on the text datatype,
# which the decks read as the ports
pins = 0
labels = 0
for info in layout.layer_infos():
    if info.datatype == 2:
        pins += top.shapes(layout.layer(info)).size()
    if info.datatype == 25:
        labels += top.shapes(layout.layer(info)).size()
if pins == 0 or labels == 0:
    sys.exit(f"top cell {top.name} has {pins} pin shapes and {labels} labels")

layout.write(arguments.output)
print(f"{arguments.output}: top cell {top.name}, {len(list(top.each_inst()))} instances, "
      f"{pins} pin shapes, {labels} labels")

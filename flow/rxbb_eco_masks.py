import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Masks on which two GDS of one top cell differ, layer by layer.")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--map", required=True, help="layer map of the kit, for the layers' names")
parser.add_argument("--frozen", default="", help="comma-separated layers that must not differ")
arguments = parser.parse_args()

# names of the GDS layers and datatypes, from the kit's map
names = {}
for line in open(arguments.map):
    words = line.split()
    if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
        names.setdefault((int(words[2]), int(words[3])), words[0])


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


before, before_top = read(arguments.before)
after, after_top = read(arguments.after)
if before_top.name != after_top.name:
    sys.exit(f"top cells differ: {before_top.name} and {after_top.name}")

# Every layer of either file, merged over the whole hierarchy, so that a shape split or drawn twice
# counts as the same mask. The slices and the cells are shared, so the comparison stays hierarchical.
store = db.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
changed = []
for key in keys:
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    area = difference.area() / 1e6
    box = difference.bbox()
    name = names.get(key, "")
    changed.append((key, name))
    print(f"DIFF {key[0]}/{key[1]} {name:24s} {difference.count():6d} pieces, {area:10.4f} um2, within "
          f"({box.left / 1000:.3f}, {box.bottom / 1000:.3f}) ({box.right / 1000:.3f}, {box.top / 1000:.3f})")

# labels are texts, which the regions above leave out
for key in keys:
    found = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(db.LayerInfo(*key))
        texts = set()
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                texts.add((shape.text_string, shape.text_pos.x, shape.text_pos.y))
        found.append(texts)
    if found[0] != found[1]:
        changed.append((key, names.get(key, "")))
        print(f"DIFF {key[0]}/{key[1]} {names.get(key, '')} texts: {len(found[0] ^ found[1])} differ")

print(f"{len(keys)} layers compared, {len(changed)} differ")
frozen = {name for name in arguments.frozen.split(",") if name}
broken = [f"{key[0]}/{key[1]} {name}" for key, name in changed if name in frozen]
if broken:
    print(f"FAIL frozen layers changed: {', '.join(broken)}")
    sys.exit(1)
unknown = [name for name in frozen if name not in names.values()]
if unknown:
    sys.exit(f"frozen layers not in the map: {' '.join(unknown)}")
if frozen:
    print(f"PASS {len(frozen)} frozen layers unchanged")

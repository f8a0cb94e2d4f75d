import argparse
import collections
import csv
import re

import klayout.db as db
import numpy

import layout_cells

parser = argparse.ArgumentParser(description="Draw the top layout with its cells coloured by RTL unit.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed top DEF")
parser.add_argument("--lef", action="append", required=True,
                    help="technology, cell, memory and slice LEF, given once for each file")
parser.add_argument("--output", required=True, help="picture (PNG)")
parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
parser.add_argument("--path", action="append", default=[],
                    help="timing path, one instance name a line in path order (at most twice)")
parser.add_argument("--table", help="unit table (TSV)")
arguments = parser.parse_args()
if arguments.width < 1200:
    raise SystemExit("the picture must be at least 1200 pixels wide")
if len(arguments.path) > 2:
    raise SystemExit("at most two paths can be drawn")

layout_cells.require_files(arguments.lef + [arguments.def_file] + arguments.path)

masters = layout_cells.read_lef(arguments.lef)

# pin kinds
clock_pins = {"CLK", "GATE_N", "clk"}
test_pins = {"SCD", "SCE", "RESET_B", "SET_B", "scan_en", "scan_mode", "rst_n", "A_DLY", "B_DLY"}


def is_clock_pin(name):
    return name in clock_pins or name.endswith("_CLK")


def is_test_pin(name):
    return name in test_pins or "BIST" in name or name.startswith("scan_in")


def is_sequential(master_name):
    return not masters[master_name]["block"] and any(is_clock_pin(name) for name in masters[master_name]["pins"])


def is_input(master_name, pin_name):
    pin = masters[master_name]["pins"].get(pin_name)
    return pin is not None and pin.direction == "INPUT"


# layout
design = layout_cells.Design(arguments.def_file, masters)
die = design.die
cells = design.cells

# units by the RTL path kept in register, clock gate, tie and memory names
REST = "rest"
unit_patterns = [
    (r"u_core\.u_frontend\.", "front end"),
    (r"u_core\.u_sequencer\.", "sequencer"),
    (r"u_core\.u_sample_buffer\.", "sample buffer"),
    (r"u_core\.u_peak_detector\.", "peak detector"),
    (r"u_core\.u_tap_memory\.", "tap memory"),
    (r"u_core\.u_rake\.", "RAKE"),
    (r"u_core\.u_word_merge\.", "word merge"),
    (r"u_cmd_decoder\.", "command decoder"),
    (r"u_reg_file\.", "register file"),
    (r"u_cfg_transfer\.", "configuration transfer"),
    (r"u_est_transfer\.", "estimate transfer"),
    (r"u_rx_fifo\.", "receive FIFO"),
    (r"u_rx_output\.", "receive output"),
    (r"u_rate_mux\.|u_\w+_scan_mux\.|u_\w+_rst_sync\.", "clock mux and resets"),
    (r"scan_lockup_|scan_out_gate_", REST),
]
unit_patterns = [(re.compile(pattern), unit) for pattern, unit in unit_patterns]
units = [unit for _, unit in unit_patterns if unit != REST]
groups = units + [REST]


def unit_of_name(name):
    return next((unit for pattern, unit in unit_patterns if pattern.match(name)), None)


slices = sorted((name for name, cell in cells.items() if cell.master == "corr_slice"), key=lambda name: cells[name].x)
memories = sorted((name for name, cell in cells.items() if cell.master.startswith("RM_IHPSG13_")),
                  key=lambda name: cells[name].x)
blocks = set(slices) | set(memories)
unit_of = {}
rule_counts = collections.Counter()
for name, cell in cells.items():
    unit = unit_of_name(name)
    if unit is not None:
        unit_of[name] = unit
        if name not in blocks:
            rule = "named register, clock gate, tie or mux cell" if unit != REST else "scan lockup latch and scan-out gate"
            rule_counts[(unit, rule)] += 1
unnamed_sequential = [name for name, cell in cells.items()
                      if name not in unit_of and name not in blocks and is_sequential(cell.master)]
if unnamed_sequential:
    raise SystemExit(f"registers without a known unit: {', '.join(sorted(unnamed_sequential)[:10])}")

# drivers and loads
driver, loads, inputs_of, outputs_of = design.connect(is_input)

combinational = [name for name, cell in cells.items()
                 if name not in blocks and not is_sequential(cell.master) and outputs_of.get(name)]
is_combinational = set(combinational)


# Slice input pins and output ports have no unit of their own. They take the unit of the nearest
# named cell behind them, found backward through the combinational cells.
def unit_behind(net):
    seen = {net}
    frontier = [net]
    while frontier:
        found = collections.Counter()
        following = []
        for current in frontier:
            source, _ = driver.get(current, ("", ""))
            if source in unit_of:
                found[unit_of[source]] += 1
            elif source in is_combinational:
                for net_in in inputs_of.get(source, []):
                    if net_in not in seen:
                        seen.add(net_in)
                        following.append(net_in)
        if found:
            return found.most_common(1)[0][0]
        frontier = following
    return REST


# endpoint of each load: a unit, "clock" or "test"
def endpoint(load, pin_name, net):
    if load == "PIN":
        return "test" if pin_name.startswith("scan_out") else unit_behind(net)
    master_name = cells[load].master
    if is_clock_pin(pin_name):
        return "clock"
    if is_test_pin(pin_name):
        return "test"
    if load in slices:
        return unit_behind(net)
    if load in memories or is_sequential(master_name):
        unit = unit_of.get(load, REST)
        return "test" if unit == REST else unit
    return None


# forward cones: for each combinational cell the fewest cells to an endpoint of every unit
order = []
pending = {name: 0 for name in combinational}
for name in combinational:
    for net in outputs_of[name]:
        pending[name] += sum(1 for load, _ in loads.get(net, []) if load in is_combinational)
ready = collections.deque(name for name, count in pending.items() if count == 0)
while ready:
    name = ready.popleft()
    order.append(name)
    for net in inputs_of.get(name, []):
        source, _ = driver.get(net, ("", ""))
        if source in is_combinational:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
looped = is_combinational - set(order)

unit_index = {unit: index for index, unit in enumerate(groups)}
far = 1 << 30
distance = {}
branches = {}
reaches = {}
for name in order:
    best = [far] * len(groups)
    count = [0] * len(groups)
    kinds = set()
    for net in outputs_of[name]:
        for load, pin_name in loads.get(net, []):
            if load in is_combinational and load not in looped:
                candidates = distance[load]
                kinds |= reaches[load]
                for index, value in enumerate(candidates):
                    if value + 1 < best[index]:
                        best[index], count[index] = value + 1, 1
                    elif value + 1 == best[index] and value < far:
                        count[index] += 1
                continue
            kind = endpoint(load, pin_name, net)
            if kind in ("clock", "test"):
                kinds.add(kind)
            elif kind is not None:
                index = unit_index[kind]
                if best[index] > 1:
                    best[index], count[index] = 1, 1
                elif best[index] == 1:
                    count[index] += 1
    distance[name] = best
    branches[name] = count
    reaches[name] = kinds

# unit of each combinational cell
one_input = {"A"}
shared = collections.Counter()
equal_depth = collections.Counter()
for name in combinational:
    if name in unit_of:
        continue
    cell = cells[name]
    inputs = {pin for pin, value in masters[cell.master]["pins"].items() if value.direction == "INPUT"}
    feeds_port = any(load == "PIN" for net in outputs_of[name] for load, _ in loads.get(net, []))
    from_port = any(driver.get(net, ("", ""))[0] == "PIN" for net in inputs_of.get(name, []))
    if inputs == one_input and (feeds_port or from_port):
        unit_of[name] = REST
        rule_counts[(REST, "port buffer")] += 1
        continue
    if name in looped:
        unit_of[name] = REST
        rule_counts[(REST, "on a combinational loop")] += 1
        continue
    best = distance[name]
    reached = [index for index, value in enumerate(best) if value < far and groups[index] != REST]
    if not reached:
        unit_of[name] = REST
        if "clock" in reaches[name]:
            rule_counts[(REST, "clock tree (reaches only clock pins)")] += 1
        elif "test" in reaches[name]:
            rule_counts[(REST, "reset, scan enable and scan chain only")] += 1
        else:
            rule_counts[(REST, "reaches no register, memory, slice or port")] += 1
        continue
    nearest = min(best[index] for index in reached)
    closest = [index for index in reached if best[index] == nearest]
    choice = max(closest, key=lambda index: (branches[name][index], -index))
    unit = groups[choice]
    unit_of[name] = unit
    if len(reached) > 1:
        shared[unit] += 1
        rule_counts[(unit, "forward cone, several units, nearest taken")] += 1
        if len(closest) > 1:
            equal_depth[unit] += 1
    else:
        rule_counts[(unit, "forward cone, one unit")] += 1

# fill, decap, antenna and anything else without an output
for name in cells:
    if name not in unit_of and name not in blocks:
        unit_of[name] = REST
        rule_counts[(REST, "no output (fill, decap, antenna)")] += 1
is_fill = {name: layout_cells.is_fill_master(cells[name].master) for name in cells}

# unit figures
members = collections.defaultdict(list)
for name, unit in unit_of.items():
    if name not in blocks:
        members[unit].append(name)
nets_driven = collections.defaultdict(list)
for net, (cell_name, _) in driver.items():
    if cell_name in slices:
        nets_driven["slice outputs"].append(net)
    elif cell_name != "PIN":
        nets_driven[unit_of[cell_name]].append(net)


unit_rows = []
for unit in groups:
    names = [name for name in members.get(unit, []) if not is_fill[name]]
    registers = sum(1 for name in names if is_sequential(cells[name].master))
    ties = sum(1 for name in names if cells[name].master.startswith("sg13g2_tie"))
    area = sum(cells[name].width * cells[name].height for name in names)
    wire = sum(design.half_perimeter(net) for net in nets_driven.get(unit, []))
    if not names:
        unit_rows.append([unit, 0, 0, 0, 0, 0, 0, 0, "-", "-", "-", round(wire)])
        continue
    centres = numpy.array([layout_cells.centre(cells[name]) for name in names])
    weights = numpy.array([cells[name].width * cells[name].height for name in names])
    centroid = (centres * weights[:, None]).sum(axis=0) / weights.sum()
    box = design.bounding_box(names)
    low = numpy.percentile(centres, 5, axis=0)
    high = numpy.percentile(centres, 95, axis=0)
    unit_rows.append([unit, len(names), registers, ties, shared[unit], round(area), round(centroid[0]), round(centroid[1]),
                      f"{box.left:.0f},{box.bottom:.0f},{box.right:.0f},{box.top:.0f}",
                      f"{low[0]:.0f}-{high[0]:.0f}", f"{low[1]:.0f}-{high[1]:.0f}", round(wire)])
slice_wire = sum(design.half_perimeter(net) for net in nets_driven.get("slice outputs", []))

standard = [name for name in cells if name not in blocks and not is_fill[name]]
print(f"{arguments.def_file}: {len(standard)} standard cells without fill and decap, {len(slices)} slices, "
      f"{len(memories)} memories, die {die.width():.0f} x {die.height():.0f} um")
print()
print("cells by rule (fill and decap included)")
for (unit, rule), count in sorted(rule_counts.items(), key=lambda item: (groups.index(item[0][0]), -item[1])):
    print(f"  {unit:22s} {count:6d}  {rule}")
total_shared = sum(shared.values())
print(f"shared: {total_shared} combinational cells reach registers, memories, slices or ports of more than one unit "
      f"and take the nearest; {sum(equal_depth.values())} of them reach two or more at the same depth and take the one "
      f"reached through more fan-out branches")
print()
header = ["unit", "cells", "registers", "ties", "shared", "area_um2", "centroid_x", "centroid_y", "box_um",
          "x_90_percent_um", "y_90_percent_um", "driven_hpwl_um"]
line = "{:22s} {:>6} {:>9} {:>5} {:>6} {:>8} {:>10} {:>10} {:>20} {:>15} {:>15} {:>14}"
print(line.format(*header))
for values in unit_rows:
    print(line.format(*values))
print(f"slice outputs: {len(nets_driven.get('slice outputs', []))} nets, driven hpwl {slice_wire:.0f} um")

if arguments.table:
    with open(arguments.table, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t")
        writer.writerow(header)
        writer.writerows(unit_rows)

# Path entries are instance names, with or without escaped brackets. A slice or memory may be
# given as instance/pin, so that the line starts or ends at its pin instead of its middle.
paths = []
for path_file in arguments.path:
    with open(path_file) as listing:
        names = [line.strip().replace("\\", "") for line in listing if line.strip() and not line.startswith("#")]
    points = []
    print()
    print(f"path {path_file}")
    previous = None
    length = 0.0
    for name in names:
        pin_name = None
        if name not in cells and "/" in name:
            name, pin_name = name.rsplit("/", 1)
        if name not in cells:
            print(f"  {name}: not in the layout")
            continue
        x, y = design.pin_position(name, pin_name) if name in blocks and pin_name else layout_cells.centre(cells[name])
        step = abs(x - previous[0]) + abs(y - previous[1]) if previous else 0.0
        length += step
        previous = (x, y)
        points.append(db.DPoint(x, y))
        shown = f"{name}/{pin_name}" if name in blocks and pin_name else name
        print(f"  {shown:55s} {cells[name].master:22s} {unit_of.get(name, 'block'):22s} {x:8.1f} {y:7.1f} {step:7.1f}")
    print(f"  {len(points)} of {len(names)} cells found, {length:.0f} um along the line")
    paths.append((re.sub(r"\.\w+$", "", path_file.rsplit("/", 1)[-1]), points))

# drawing: die at the origin, title above, legend below
picture = layout_cells.Picture()
colours = dict(zip(groups, [0x1f4e9c, 0xd7191c, 0x8c6d31, 0xff8c1a, 0x7b3fb5, 0x2a9d3a, 0x1bb5b5, 0xc9b000,
                            0x6b3e26, 0x5aa9e6, 0xa6d854, 0xe7a3c4, 0x4d4d4d, 0x8dd3c7, 0xc8c8c8]))
colours.update({"halo": 0xffffff, "path 0": 0xff00ff, "path 1": 0x000000})

text_height = die.height() / 32
legend_columns = 5
legend_rows = (len(groups) + 3 + len(paths) + legend_columns - 1) // legend_columns
step = 1.9 * text_height
legend_top = die.bottom - 0.04 * die.height()
legend_bottom = legend_top - legend_rows * step
sheet = db.DBox(die.left - 0.01 * die.width(), legend_bottom - 0.02 * die.height(),
                die.right + 0.01 * die.width(), die.top + 2.4 * text_height)

for name, cell in cells.items():
    if name in blocks:
        continue
    key = "fill" if is_fill[name] else unit_of[name]
    picture.add(key, db.DBox(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height))

picture.frame(die, die.width() / 1500, "outline")
for name in slices + memories:
    box = design.bounding_box([name])
    picture.frame(box, die.width() / 1000, "outline")
    short = re.sub(r"(\.u_memory)?\.u_macro$", "", name).rsplit(".", 1)[-1]
    picture.label(short, box.left + 0.02 * box.width(), box.top - 1.5 * text_height, text_height, "outline")

halo = die.width() / 250
for index, (stem, points) in enumerate(paths):
    if not points:
        continue
    key = f"path {index}"
    picture.add("halo", db.DPath(points, 1.8 * halo))
    picture.add(key, db.DPath(points, halo))
    for point, size in ((points[0], 4.0 * halo), (points[-1], 3.0 * halo)):
        corner = size * 0.65
        picture.add("halo", db.DBox(point.x - corner, point.y - corner, point.x + corner, point.y + corner))
        picture.add(key, db.DBox(point.x - size / 2, point.y - size / 2, point.x + size / 2, point.y + size / 2))
    rise = 1.0 * halo if index == 0 else -1.0 * halo - text_height
    picture.label(f"{stem} start", points[0].x + 2.5 * halo, points[0].y + rise, text_height, key)
    picture.label(f"{stem} end", points[-1].x + 2.5 * halo, points[-1].y + rise, text_height, key)

picture.label(f"rxbb cells by unit: {arguments.def_file}", die.left, die.top + 0.6 * text_height, 1.2 * text_height)

legend_entries = [(unit, f"{unit} ({len([name for name in members.get(unit, []) if not is_fill[name]])})")
                  for unit in groups]
legend_entries += [("fill", "fill and decap"), ("outline", "slices and memories")]
for index, (stem, points) in enumerate(paths):
    legend_entries.append((f"path {index}", f"{stem} ({len(points)} cells)"))
column_width = die.width() / legend_columns
swatch = 1.2 * text_height
for index, (key, string) in enumerate(legend_entries):
    x = die.left + (index // legend_rows) * column_width
    y = legend_top - (index % legend_rows + 1) * step
    picture.legend_entry(key, string, x, y, swatch, 0.8 * text_height)


def drawing_order(item):
    key, index = item
    return (key.startswith("path ") or key == "halo", key.startswith("path "), key in ("outline", "text"), index)


print()
picture.render(arguments.output, arguments.width, sheet, colours, drawing_order, "flow/rxbb_unit_picture.py",
               arguments.def_file)

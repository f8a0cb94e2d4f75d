import argparse
import collections
import csv
import math
import re

import klayout.db as db
import numpy

import layout_cells

parser = argparse.ArgumentParser(description="Draw a correlator slice layout with its cells grouped by function.")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed slice DEF")
parser.add_argument("--lef", action="append", required=True, help="technology, cell and memory LEF, in that order")
parser.add_argument("--output", required=True, help="picture (PNG)")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
parser.add_argument("--taps", default="", help="taps to outline, such as 0,10,20,29")
parser.add_argument("--table", help="group and tap tables (TSV)")
parser.add_argument("--congestion", help="routing congestion grid (CSV of x0, y0, x1, y1, percent)")
parser.add_argument("--congestion-output", help="congestion picture (PNG)")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which are drawn apart")
arguments = parser.parse_args()
if arguments.width < 1200:
    raise SystemExit("the picture must be at least 1200 pixels wide")

layout_cells.require_files(arguments.lef + [arguments.def_file, arguments.congestion])

masters = layout_cells.read_lef(arguments.lef)


# pin kinds
def is_clock_pin(name):
    return name == "CLK" or name.endswith("_CLK")


def is_sequential(master_name):
    return any(is_clock_pin(name) for name in masters[master_name]["pins"])


# A sequential cell takes data only through these pins. Scan, reset, test enable and clock pins
# end no cone, so the scan chain and the clock and reset trees stay out of the groups.
test_pins = {"SCD", "SCE", "RESET_B", "SET_B"}


def is_data_input(master_name, pin_name):
    pin = masters[master_name]["pins"].get(pin_name)
    if pin is None or pin.direction != "INPUT":
        return False
    if is_sequential(master_name):
        return not is_clock_pin(pin_name) and pin_name not in test_pins and "BIST" not in pin_name
    return True


# layout
design = layout_cells.Design(arguments.def_file, masters)
die = design.die
cells = design.cells

# drivers and loads
driver, loads, inputs_of, outputs_of = design.connect(is_data_input)

# register groups, by the source path kept in the register names
BANK_ROWS = [f"bank {bank} rows" for bank in range(4)]
BANK_REGISTERS = "bank registers"
READ_SELECT = "read select"
CODE_ROTATOR = "code rotator"
TREE_I = "adder tree I"
TREE_Q = "adder tree Q"
ACCUMULATOR = "accumulator"
ENERGY = "energy"
NOISE = "noise floor"
CONTROL = "control"
REST = "rest"
SPARE = "spare cells"
groups = BANK_ROWS + [BANK_REGISTERS, READ_SELECT, CODE_ROTATOR, TREE_I, TREE_Q, ACCUMULATOR, ENERGY, NOISE, CONTROL, REST,
                      SPARE]
colours = dict(zip(groups, [0x1f4e9c, 0x5aa9e6, 0x2a9d3a, 0xa6d854, 0x6b3e26, 0xff8c1a, 0xe7298a, 0xd7191c, 0x7b3fb5,
                            0xc9b000, 0x1bb5b5, 0x4d4d4d, 0xb39b8e, 0xcfcfcf, 0x000000]))
colours["tap"] = 0xff00ff

row_name = re.compile(r"u_delay_line\.row\[(\d+)\]\.")
bank_register_name = re.compile(r"u_delay_line\.bank_sample\[(\d+)\]\.")
register_patterns = [
    (re.compile(r"(code|code_weight)\[\d+\]\$"), CODE_ROTATOR),
    (re.compile(r"u_tree_i\."), TREE_I),
    (re.compile(r"u_tree_q\."), TREE_Q),
    (re.compile(r"u_accumulator\."), ACCUMULATOR),
    (re.compile(r"(u_energy\.|eng_energy\[|eng_i\[|eng_q\[)"), ENERGY),
    (re.compile(r"u_noise\."), NOISE),
]

# spare cells, tied and unloaded, form a group of their own and stay out of every cone
spare_cluster = re.compile(re.escape(arguments.spare_prefix) + r"(\d+_\d+)_")
group_of = {}
tap_of = {}
for name, cell in cells.items():
    if spare_cluster.match(name):
        group_of[name] = SPARE
        continue
    if not is_sequential(cell.master):
        continue
    found = row_name.match(name)
    if found:
        row = int(found.group(1))
        group_of[name] = BANK_ROWS[row % 4]
        tap_of[name] = row // 4
        continue
    if bank_register_name.match(name):
        group_of[name] = BANK_REGISTERS
        continue
    group_of[name] = next((group for pattern, group in register_patterns if pattern.match(name)), CONTROL)


# Each register output is a source token: one per row, per bank register, and per register name
# with its bit index removed, such as u_delay_line.slot or u_tree_i.group_2.
def source_token(name):
    found = row_name.match(name)
    if found:
        return f"row {found.group(1)}"
    found = bank_register_name.match(name)
    if found:
        return f"bank register {found.group(1)}"
    return re.sub(r"(\[\d+\])*\$.*$", "", name)


token_index = {}


def token_bit(token):
    if token not in token_index:
        token_index[token] = len(token_index)
    return 1 << token_index[token]


combinational = [name for name, cell in cells.items()
                 if not is_sequential(cell.master) and outputs_of.get(name) and name not in group_of]

# backward cones: the register sources behind each combinational cell
fan_in = {}
for net, (cell_name, pin_name) in driver.items():
    if cell_name == "PIN":
        fan_in[net] = token_bit(f"port {pin_name}")
    elif is_sequential(cells[cell_name].master):
        fan_in[net] = token_bit(source_token(cell_name))
pending = {name: len(inputs_of.get(name, [])) for name in combinational}
ready = collections.deque(name for name, count in pending.items() if count == 0)
cell_fan_in = {}
order = []
waiting = collections.defaultdict(list)
for name in combinational:
    for net in inputs_of.get(name, []):
        waiting[net].append(name)
for net in fan_in:
    for name in waiting.get(net, []):
        pending[name] -= 1
        if pending[name] == 0:
            ready.append(name)
while ready:
    name = ready.popleft()
    order.append(name)
    mask = 0
    for net in inputs_of.get(name, []):
        mask |= fan_in.get(net, 0)
    cell_fan_in[name] = mask
    for net in outputs_of[name]:
        fan_in[net] = mask
        for load in waiting.get(net, []):
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
if len(order) != len(combinational):
    raise SystemExit(f"{len(combinational) - len(order)} combinational cells lie on loops or behind undriven nets")

# forward cones: the register groups that each combinational cell reaches
group_bit = {group: 1 << index for index, group in enumerate(groups)}
port_bit = 1 << len(groups)
cell_fan_out = {}
for name in reversed(order):
    mask = 0
    for net in outputs_of[name]:
        for load, _ in loads.get(net, []):
            if load == "PIN":
                mask |= port_bit
            elif load in group_of:
                mask |= group_bit[group_of[load]]
            else:
                mask |= cell_fan_out.get(load, 0)
    cell_fan_out[name] = mask


def tokens(mask):
    names = list(token_index)
    return {names[index] for index in range(mask.bit_length()) if mask >> index & 1}


def bits(*names):
    mask = 0
    for name in names:
        mask |= group_bit[name]
    return mask


row_token = re.compile(r"row (\d+)$")
write_bank_mask = token_bit("u_delay_line.bank")
code_mask = token_bit("code") | token_bit("u_delay_line.slot")
weight_mask = token_bit("code_weight")
bank_register_mask = 0
for bank in range(4):
    bank_register_mask |= token_bit(f"bank register {bank}")
trees = bits(TREE_I, TREE_Q)
one_input = {"A"}


# The rules are tried in this order and the first that matches gives the group. They look only at
# the cones, so a repair buffer or inverter takes the group of the logic around it.
def classify(name):
    cell = cells[name]
    inputs = {pin for pin, value in masters[cell.master]["pins"].items() if value.direction == "INPUT"}
    feeds_port = any(load == "PIN" for net in outputs_of[name] for load, _ in loads.get(net, []))
    from_port = any(driver.get(net, ("", ""))[0] == "PIN" for net in inputs_of.get(name, []))
    fan_out = cell_fan_out[name]
    if inputs == one_input and (feeds_port or from_port):
        return REST, None, "port buffer"
    if fan_out & ~port_bit == 0:
        return REST, None, "drives no register data pin (clock, scan enable, reset, ties)"
    fan_in = cell_fan_in[name]
    sources = tokens(fan_in)
    rows = {int(row_token.match(token).group(1)) for token in sources if row_token.match(token)}
    select_taps = {row // 4 for row in rows}
    other = fan_in & ~write_bank_mask & ~sum(token_bit(f"row {row}") for row in rows)
    if rows and len(select_taps) == 1 and other == 0:
        return READ_SELECT, select_taps.pop(), "rows of one tap and the write bank"
    if fan_in & bank_register_mask and fan_in & ~(bank_register_mask | write_bank_mask) == 0:
        if fan_out & ~trees == 0:
            return READ_SELECT, 30, "bank registers and the write bank, newest sample"
        if fan_out & ~bits(*BANK_ROWS) == 0:
            return BANK_REGISTERS, None, "bank register to its rows"
    if fan_in == write_bank_mask and fan_out & trees:
        return READ_SELECT, None, "write bank decode"
    if fan_in and fan_in & ~(code_mask | weight_mask) == 0 and fan_out & (trees | bits(CODE_ROTATOR)):
        return CODE_ROTATOR, None, "code, code weight and slot only"
    if fan_out & trees == trees:
        return TREE_I, None, "both trees, counted with tree I"
    if fan_out & trees:
        return (TREE_I if fan_out & bits(TREE_I) else TREE_Q), None, "tree register cone"
    if fan_out & bits(ACCUMULATOR):
        return ACCUMULATOR, None, "accumulator register or memory cone"
    if fan_out & ~port_bit == bits(ENERGY):
        return ENERGY, None, "energy register cone"
    if fan_out & ~port_bit == bits(NOISE):
        return NOISE, None, "noise register cone"
    return CONTROL, None, "write position, row enables and control registers"


rule_counts = collections.Counter()
buffer_counts = collections.Counter()
for name in order:
    group, tap, rule = classify(name)
    group_of[name] = group
    if tap is not None:
        tap_of[name] = tap
    rule_counts[(group, rule)] += 1
    if set(pin for pin, value in masters[cells[name].master]["pins"].items() if value.direction == "INPUT") == one_input:
        buffer_counts[group] += 1

# fill, antenna diodes and anything else without an output
for name in cells:
    if name not in group_of:
        group_of[name] = REST
        rule_counts[(REST, "no output (fill, decap, antenna)")] += 1
is_fill = {name: layout_cells.is_fill_master(cells[name].master) for name in cells}

# group figures
nets_driven = collections.defaultdict(list)
for net, (cell_name, _) in driver.items():
    if cell_name != "PIN":
        nets_driven[group_of[cell_name]].append(net)


members = collections.defaultdict(list)
for name, group in group_of.items():
    members[group].append(name)

group_rows = []
centroids = {}
for group in groups:
    names = members.get(group, [])
    area = sum(cells[name].width * cells[name].height for name in names)
    weighted = [(layout_cells.centre(cells[name]), cells[name].width * cells[name].height)
                for name in names if not is_fill[name]]
    weight = sum(value for _, value in weighted) or 1.0
    centroid = (sum(x * value for (x, _), value in weighted) / weight, sum(y * value for (_, y), value in weighted) / weight)
    centroids[group] = centroid
    box = design.bounding_box(name for name in names if not is_fill[name])
    wire = sum(design.half_perimeter(net) for net in nets_driven.get(group, []))
    group_rows.append([group, len(names), buffer_counts[group], round(area), round(centroid[0]), round(centroid[1]),
                       f"{box.left:.0f},{box.bottom:.0f},{box.right:.0f},{box.top:.0f}", round(wire)])

print(f"{arguments.def_file}: {len(cells)} cells, die {die.width():.0f} x {die.height():.0f} um")
print()
print("combinational cells by rule (buffers and inverters included, counted again in the buffers column)")
for (group, rule), count in sorted(rule_counts.items(), key=lambda item: groups.index(item[0][0])):
    print(f"  {group:15s} {count:6d}  {rule}")
print()
header = ["group", "cells", "buffers", "area_um2", "centroid_x", "centroid_y", "box", "driven_hpwl_um"]
print("{:15s} {:>6s} {:>7s} {:>9s} {:>10s} {:>10s} {:>20s} {:>14s}".format(*header))
for values in group_rows:
    print("{:15s} {:6d} {:7d} {:9d} {:10d} {:10d} {:>20s} {:14d}".format(*values))

# taps: four rows, their select, and the tree cells that take the select outputs
tap_members = collections.defaultdict(list)
for name, tap in tap_of.items():
    tap_members[tap].append(name)
tree_inputs = collections.defaultdict(set)
for name in order:
    if group_of[name] in (TREE_I, TREE_Q):
        for net in inputs_of.get(name, []):
            source_cell = driver.get(net, ("PIN", ""))[0]
            if source_cell in tap_of and group_of[source_cell] == READ_SELECT:
                tree_inputs[tap_of[source_cell]].add(name)
tree_centre = {group: centroids[group] for group in (TREE_I, TREE_Q)}


def box_text(box):
    return f"{box.width():.0f}x{box.height():.0f}" if not box.empty() else "-"


tap_rows = []
for tap in sorted(tap_members):
    names = tap_members[tap]
    rows = [name for name in names if group_of[name] in BANK_ROWS]
    select = [name for name in names if group_of[name] == READ_SELECT]
    box = design.bounding_box(names)
    middle = (box.center().x, box.center().y)
    inputs = design.bounding_box(tree_inputs[tap])
    input_distance = math.dist(middle, (inputs.center().x, inputs.center().y)) if not inputs.empty() else 0.0
    tap_rows.append([tap, box_text(design.bounding_box(rows)), box_text(design.bounding_box(select)),
                     round(box.width() + box.height()),
                     round(middle[0]), round(middle[1]), round(math.dist(middle, tree_centre[TREE_I])),
                     round(math.dist(middle, tree_centre[TREE_Q])), len(tree_inputs[tap]), round(input_distance)])
print()
tap_header = ["tap", "rows_box_um", "select_box_um", "hpwl_um", "centre_x", "centre_y", "to_tree_i_um", "to_tree_q_um",
              "tree_inputs", "to_inputs_um"]
print("{:>4s} {:>11s} {:>13s} {:>7s} {:>8s} {:>8s} {:>12s} {:>12s} {:>11s} {:>12s}".format(*tap_header))
for values in tap_rows:
    print("{:4d} {:>11s} {:>13s} {:7d} {:8d} {:8d} {:12d} {:12d} {:11d} {:12d}".format(*values))

# each bank register against the rows that it loads
bank_rows = []
for bank in range(4):
    registers = [name for name in members[BANK_REGISTERS] if name.startswith(f"u_delay_line.bank_sample[{bank}].")
                 and is_sequential(cells[name].master)]
    rows = design.bounding_box(name for name in members[BANK_ROWS[bank]] if is_sequential(cells[name].master))
    register_box = design.bounding_box(registers)
    bank_rows.append([bank, box_text(rows), round(rows.center().x), round(rows.center().y), box_text(register_box),
                      round(register_box.center().x), round(register_box.center().y),
                      round((rows.center() - register_box.center()).abs())])
print()
bank_header = ["bank", "rows_box_um", "rows_x", "rows_y", "register_box_um", "register_x", "register_y", "offset_um"]
print("{:>4s} {:>11s} {:>6s} {:>6s} {:>15s} {:>10s} {:>10s} {:>9s}".format(*bank_header))
for values in bank_rows:
    print("{:4d} {:>11s} {:6d} {:6d} {:>15s} {:10d} {:10d} {:9d}".format(*values))

if arguments.table:
    with open(arguments.table, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t")
        writer.writerow(header)
        writer.writerows(group_rows)
        writer.writerow([])
        writer.writerow(tap_header)
        writer.writerows(tap_rows)
        writer.writerow([])
        writer.writerow(bank_header)
        writer.writerows(bank_rows)

# drawing: die at the origin, legend to the right, title above
picture = layout_cells.Picture()
text_height = die.height() / 40
legend_left = die.right + 0.04 * die.width()
legend_width = 0.36 * die.width()
title_height = 2.2 * text_height
sheet = db.DBox(die.left - 0.02 * die.width(), die.bottom - 0.03 * die.height(),
                legend_left + legend_width, die.top + title_height + 0.03 * die.height())

memory = [name for name, cell in cells.items() if cell.master.startswith("RM_IHPSG13_")]
clusters = collections.defaultdict(list)
for name in members.get(SPARE, []):
    clusters[spare_cluster.match(name).group(1)].append(name)


def draw_frame_items(tap_list):
    picture.frame(die, die.width() / 400, "outline")
    for name in memory:
        box = design.bounding_box([name])
        picture.frame(box, die.width() / 300, "outline")
        picture.label("accumulator memory", box.left + 0.02 * box.width(), box.top - 1.6 * text_height, text_height,
                      "outline")
    for tap in tap_list:
        names = tap_members.get(tap, [])
        if not names:
            continue
        box = design.bounding_box(names)
        picture.frame(box, die.width() / 450, "tap")
        picture.label(f"tap {tap}", box.left + 2.0, box.top + 2.0, text_height, "tap")
    for names in clusters.values():
        box = design.bounding_box(names).enlarged(die.width() / 150, die.width() / 150)
        picture.frame(box, die.width() / 450, SPARE)


taps = [int(value) for value in arguments.taps.split(",") if value.strip()]
for name, cell in cells.items():
    key = "fill" if is_fill[name] else group_of[name]
    picture.add(key, db.DBox(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height))
draw_frame_items(taps)
picture.label(f"corr_slice cell groups: {arguments.def_file}", sheet.left + 4.0, die.top + 0.8 * text_height,
              1.1 * text_height)

swatch = 1.2 * text_height
step = 1.9 * text_height
y = die.top - step
legend_entries = [(group, f"{group} ({len(members.get(group, []))})") for group in groups] + \
                 [("fill", "fill and decap cells"), ("outline", "die and memory"), ("tap", "tap rows and select")]
for key, string in legend_entries:
    picture.legend_entry(key, string, legend_left, y, swatch, text_height)
    y -= step


def render(path, note):
    picture.render(path, arguments.width, sheet, colours, lambda item: (item[0] in ("outline", "tap", "text", SPARE), item[1]),
                   "flow/corr_slice_picture.py", note)


print()
render(arguments.output, arguments.def_file)

# congestion map, drawn to the same frame
if arguments.congestion:
    grid = numpy.loadtxt(arguments.congestion, delimiter=",", skiprows=1, ndmin=2)
    picture.clear()
    memory_boxes = [design.bounding_box([name]) for name in memory]
    limits = [0, 40, 50, 60, 70, 80, 90, 100, 1000]
    palette = [0xf7fbff, 0xc6dbef, 0x9ecae1, 0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0x67001f]
    cell_index = collections.defaultdict(list)
    size = grid[0, 2] - grid[0, 0]
    for name, cell in cells.items():
        if not is_fill[name] and name not in memory:
            column, row = layout_cells.centre(cell)
            cell_index[(int(column // size), int(row // size))].append(name)
    hot = []
    for x0, y0, x1, y1, value in grid:
        box = db.DBox(x0, y0, x1, y1)
        if any(memory_box.contains(box.center()) for memory_box in memory_boxes):
            continue
        band = next(index for index in range(len(palette)) if value < limits[index + 1])
        key = f"heat {band}"
        colours[key] = palette[band]
        picture.add(key, box)
        hot.append((value, x0, y0, x1, y1))
    draw_frame_items(taps)
    picture.label(f"corr_slice routing congestion: {arguments.congestion}", sheet.left + 4.0,
                  die.top + 0.8 * text_height, 1.1 * text_height)
    y = die.top - step
    for band in range(len(palette)):
        key = f"heat {band}"
        colours[key] = palette[band]
        upper = "" if limits[band + 1] > 100 else f" to {limits[band + 1]}"
        picture.legend_entry(key, f"{limits[band]}{upper} %", legend_left, y, swatch, text_height)
        y -= step
    picture.legend_entry("tap", "tap rows and select", legend_left, y, swatch, text_height)
    congestion_output = arguments.congestion_output or re.sub(r"\.png$", "", arguments.output) + "_congestion.png"
    render(congestion_output, arguments.congestion)

    # hot spots: joined grid cells at 90 % or more, with the groups placed in them
    values = numpy.array([entry[0] for entry in hot])
    print(f"congestion outside the memory: mean {values.mean():.1f} %, {numpy.sum(values >= 90)} of {len(values)} "
          f"grid cells at 90 % or more, {numpy.sum(values >= 100)} at 100 % or more")
    hot_cells = {(int(round(x0 / size)), int(round(y0 / size))): value for value, x0, y0, x1, y1 in hot if value >= 90}
    spots = []
    seen = set()
    for start in hot_cells:
        if start in seen:
            continue
        seen.add(start)
        spot = [start]
        stack = [start]
        while stack:
            column, row = stack.pop()
            for neighbour in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
                if neighbour in hot_cells and neighbour not in seen:
                    seen.add(neighbour)
                    spot.append(neighbour)
                    stack.append(neighbour)
        spots.append(spot)
    spots.sort(key=len, reverse=True)
    print("hot spots (grid cells, peak, box in um, groups of the cells placed there)")
    for spot in spots[:12]:
        columns = [column for column, _ in spot]
        rows = [row for _, row in spot]
        count = collections.Counter(group_of[name] for key in spot for name in cell_index.get(key, []))
        total = sum(count.values()) or 1
        share = ", ".join(f"{group} {100 * number / total:.0f} %" for group, number in count.most_common(3))
        print(f"  {len(spot):4d} {max(hot_cells[key] for key in spot):5.1f} %  ({min(columns) * size:.0f}, "
              f"{min(rows) * size:.0f}) to ({(max(columns) + 1) * size:.0f}, {(max(rows) + 1) * size:.0f})  {share}")

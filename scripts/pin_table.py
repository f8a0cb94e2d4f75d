import argparse
import csv
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write the pin table of the integration notes from the top's abstract.")
parser.add_argument("lef", help="the top's abstract, build/rxbb/handoff/rxbb.lef")
parser.add_argument("output", help="the table, doc/rxbb_pins.rst")
parser.add_argument("--commit", help="commit named in the source column; by default the one in MANIFEST.rst beside the LEF")
parser.add_argument("--pins", default="flow/rxbb_pins.csv", help="the pin table that the floorplan places the pins from")
arguments = parser.parse_args()

# rows of the notes' pin table, with one range a port ("each") or one for the row ("span")
GROUPS = [
    ("south", ["adc_data"], "span"),
    ("west", ["clk_fs", "clk_fs2"], "each"),
    ("west", ["clk_scan", "rst_smp_n", "scan_mode", "scan_en"], "span"),
    ("west", ["scan_in", "scan_out"], "span"),
    ("east", ["clk_sys", "rst_sys_n"], "each"),
    ("east", ["cmd_data", "cmd_valid", "cmd_ready"], "span"),
    ("east", ["rx_data", "rx_valid", "rx_ready"], "span"),
    ("west and east", ["VDD", "VSS"], "straps"),
]


def fail(message):
    sys.exit(f"pin_table: {message}")


with open(arguments.lef, "rb") as handle:
    raw = handle.read()
text = raw.decode()
digest = hashlib.sha256(raw).hexdigest()[:16]

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    fail(f"{arguments.lef} gives no SIZE")
width = float(size.group(1))
height = float(size.group(2))

# shapes of every port
ports = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    shapes = []
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 5 and words[0] == "RECT":
            shapes.append((layer, *map(float, words[1:5])))
    if not shapes:
        fail(f"port {match.group(1)} has no shape in {arguments.lef}")
    ports[match.group(1)] = shapes
if not ports:
    fail(f"{arguments.lef} holds no port")


def base_name(port):
    return port.split("[")[0]


def edge_of(shape):
    _, x1, y1, x2, y2 = shape
    if y1 == 0:
        return "south"
    if y2 == height:
        return "north"
    if x1 == 0:
        return "west"
    if x2 == width:
        return "east"
    return "inside"


def span_along(shape):
    _, x1, y1, x2, y2 = shape
    if edge_of(shape) in ("south", "north"):
        return x1, x2
    return y1, y2


def number(value):
    return f"{value:,.2f}"


# every port in exactly one group, every name of a group on some port
members = {}
faults = []
for port in ports:
    owners = [index for index, (_, names, _) in enumerate(GROUPS) if base_name(port) in names]
    if not owners:
        faults.append(f"port {port} of {arguments.lef} falls in no group of the pin table")
        continue
    members.setdefault(owners[0], []).append(port)
for index, (edge, names, _) in enumerate(GROUPS):
    found = {base_name(port) for port in members.get(index, [])}
    for name in names:
        if name not in found:
            faults.append(f"group {', '.join(names)} ({edge} edge): {name} matches no port of {arguments.lef}")

# every signal pin must be the pin table's, which holds release 1.3's
with open(arguments.pins) as handle:
    table = {row["name"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))
             if row["kind"] == "pin"}
supplies = {name for _, names, kind in GROUPS if kind == "straps" for name in names}
for port in sorted(set(ports) - supplies):
    row = table.pop(port, None)
    wanted = row and [(row["layer"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1")))]
    if [(layer, *(round(value, 3) for value in box)) for layer, *box in ports[port]] != wanted:
        faults.append(f"port {port} of {arguments.lef} is not its row of {arguments.pins}")
faults += [f"row {name} of {arguments.pins} is no port of {arguments.lef}" for name in table]
if faults:
    fail("\npin_table: ".join(faults))

commit = arguments.commit
if commit is None:
    manifest = os.path.join(os.path.dirname(arguments.lef), "MANIFEST.rst")
    if os.path.exists(manifest):
        with open(manifest) as handle:
            found = re.search(r"from commit (\w+)", handle.read())
        commit = found.group(1) if found else None
if commit is None:
    fail("no commit given with --commit, and no MANIFEST.rst beside the LEF names one")

rows = []
for index, (edge, names, kind) in enumerate(GROUPS):
    group = members[index]
    layers = []
    for port in group:
        for shape in ports[port]:
            if shape[0] not in layers:
                layers.append(shape[0])

    if kind == "straps":
        counts = []
        for name in names:
            straps = [shape for shape in ports[name] if shape[1] == 0 and shape[3] == width]
            if not straps:
                fail(f"{name} has no strap across the whole width")
            counts.append(f"{len(straps)} ``{name}``")
        labels = [f"``{name}``" for name in names]
        position = f"{' and '.join(counts)} straps (Supplies)"
        rows.append((edge, labels, layers, position))
        continue

    for port in group:
        for shape in ports[port]:
            if edge_of(shape) != edge:
                fail(f"port {port} lies on the {edge_of(shape)} edge, not in its group on the {edge} edge")

    labels = []
    for name in names:
        bits = [port for port in group if base_name(port) == name]
        indices = [int(port.split("[")[1].rstrip("]")) for port in bits if "[" in port]
        if indices:
            labels.append(f"``{name}[{max(indices)}:{min(indices)}]``")
        else:
            labels.append(f"``{name}``")

    ranges = []
    if kind == "each":
        for name in names:
            spans = [span_along(shape) for port in group if base_name(port) == name for shape in ports[port]]
            ranges.append(f"{number(min(low for low, _ in spans))} to {number(max(high for _, high in spans))}")
    else:
        spans = [span_along(shape) for port in group for shape in ports[port]]
        ranges.append(f"{number(min(low for low, _ in spans))} to {number(max(high for _, high in spans))}")
    rows.append((edge, labels, layers, ", ".join(ranges)))

lines = [
    f".. Generated by scripts/pin_table.py from {arguments.lef} (SHA-256 {digest}). Do not edit.",
    "",
    f"Every signal pin equals its row in ``{arguments.pins}``, the table of release 1.3's pins from which the",
    "floorplan places them, so the pins are those of release 1.3.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Edge",
    "     - Ports",
    "     - Layer",
    "     - Position (um)",
    "     - Source",
]
for edge, labels, layers, position in rows:
    lines.append(f"   * - {edge}")
    lines.append(f"     - {', '.join(labels)}")
    lines.append(f"     - {', '.join(layers)}")
    lines.append(f"     - {position}")
    lines.append(f"     - ``rxbb.lef``, {commit}")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pin_table: {len(ports)} ports in {len(GROUPS)} groups written to {arguments.output}")

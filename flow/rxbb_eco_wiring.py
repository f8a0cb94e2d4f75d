import argparse
import math
import re
import sys


class WiringError(Exception):
    pass


def lef_layers(path):
    """Routing and cut layers in order, and the metal layers of each via, from the technology LEF."""
    kinds = {}
    vias = {}
    sizes = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        found = re.search(r"\bTYPE\s+(\S+)\s*;", body, re.I)
        if found:
            kinds[name] = found.group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M | re.I)
        area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M | re.I)
        if width and area:
            sizes[name] = (float(width.group(1)), float(area.group(1)))
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        metals = [layer for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", body, re.I) if kinds.get(layer) == "ROUTING"]
        cuts = [layer for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", body, re.I) if kinds.get(layer) == "CUT"]
        vias[name] = (metals[0], cuts[0], metals[-1])
    return kinds, vias, sizes


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def def_vias(lines):
    vias = {}
    try:
        start, end = section(lines, "VIAS")
    except StopIteration:
        return vias
    for line in lines[start + 1:end]:
        found = re.search(r"^\s*-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            vias[found.group(1)] = (found.group(2), found.group(3), found.group(4))
    return vias


def entries(lines, start, end):
    """NETS entries as (name, first line, last line), each ending at its semicolon."""
    found = []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise WiringError(f"line {index + 1}: no net entry starts here")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append((lines[first].split()[1], first, index))
        index += 1
    return found


class Element:
    """One piece of a net's regular wiring: a segment, a via or a patch, as one NEW statement."""

    def __init__(self, kind, layer, points, via=None, rect=None, taper=False):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.taper = taper

    def text(self):
        words = [self.layer] + (["TAPER"] if self.taper else [])
        for point in self.points:
            words.append("( " + " ".join(str(value) for value in point) + " )")
        if self.via:
            words.append(self.via)
        if self.rect:
            words.append("RECT ( " + " ".join(str(value) for value in self.rect) + " )")
        return " ".join(words)


def parse_routing(words, vias):
    elements = []
    index = 0
    while index < len(words):
        if words[index] not in ("NEW", "+ROUTED"):
            raise WiringError(f"unexpected word {words[index]!r} in routing")
        index += 1
        layer = words[index]
        index += 1
        taper = False
        if words[index] == "TAPER":
            taper = True
            index += 1
        last = None
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y) + tuple(int(value) for value in values[2:])
                if last is not None:
                    elements.append(Element("segment", layer, [last, point], taper=taper))
                last = point
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                elements.append(Element("patch", layer, [last[:2]], rect=[int(value) for value in words[index + 2:close]]))
                index = close + 1
            elif word in vias:
                elements.append(Element("via", layer, [last[:2]], via=word))
                bottom, _, top = vias[word]
                layer = top if layer == bottom else bottom
                index += 1
            else:
                raise WiringError(f"unexpected word {word!r} in routing")
    return elements


def split_entry(text):
    """The words of an entry before its routing, the routing, and those after it."""
    words = re.findall(r"\(|\)|[^\s()]+", text)
    if words[-1] != ";":
        raise WiringError("entry does not end with a semicolon")
    words = words[:-1]
    for index in range(len(words) - 1):
        if words[index] == "+" and words[index + 1] == "ROUTED":
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            routing = ["+ROUTED"] + words[index + 2:end]
            return words[:index], routing, words[end:]
    return words, [], []


def join_entry(head, elements, tail):
    lines = ["    " + " ".join(head)]
    for number, element in enumerate(elements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + element.text())
    if tail:
        lines.append("      " + " ".join(tail))
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


# geometry: every element as the places on a metal layer where it can touch another

def places(element, vias):
    if element.kind == "via":
        bottom, _, top = vias[element.via]
        point = element.points[0]
        return [(bottom, point, point), (top, point, point)]
    start = element.points[0][:2]
    end = element.points[-1][:2]
    return [(element.layer, start, end)]


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1]))


def contacts(first, second, vias):
    """Points at which two elements meet, with their layer."""
    found = set()
    for layer, start, end in places(first, vias):
        for other_layer, other_start, other_end in places(second, vias):
            if layer != other_layer:
                continue
            for point in (start, end):
                if on_segment(point, other_start, other_end):
                    found.add((layer, point))
            for point in (other_start, other_end):
                if on_segment(point, start, end):
                    found.add((layer, point))
            if not found and start[0] == end[0] and other_start[1] == other_end[1]:
                crossing = (start[0], other_start[1])
                if on_segment(crossing, start, end) and on_segment(crossing, other_start, other_end):
                    found.add((layer, crossing))
            if not found and start[1] == end[1] and other_start[0] == other_end[0]:
                crossing = (other_start[0], start[1])
                if on_segment(crossing, start, end) and on_segment(crossing, other_start, other_end):
                    found.add((layer, crossing))
    return found


def touches(element, shapes, vias):
    """Whether an element touches any of the pin shapes, given as (layer, x0, y0, x1, y1)."""
    for layer, start, end in places(element, vias):
        for shape_layer, x0, y0, x1, y1 in shapes:
            if layer != shape_layer:
                continue
            if max(start[0], end[0]) >= x0 and min(start[0], end[0]) <= x1 \
                    and max(start[1], end[1]) >= y0 and min(start[1], end[1]) <= y1:
                return True
    return False


def element_layers(element, vias):
    if element.kind == "via":
        return set(vias[element.via])
    return {element.layer}


def stub_length(layer, sizes, units):
    """The shortest wire, between its end points, that gives a via's landing the layer's minimum area."""
    width, area = sizes[layer]
    return 10 * math.ceil((area / width - width) * units / 10)


def trim(name, elements, lost, kept, vias, prune_layers, sizes, units):
    """Takes out what touches a lost pin, then what that leaves hanging on the layers that may be
    pruned. A patch goes only with the last wire or via at its point."""
    kept_shapes = [shape[1:] for shape in kept]
    removed = [element for element in elements if element.kind != "patch" and touches(element, lost, vias)]
    remaining = [element for element in elements if element not in removed]
    shortened = []
    changed = True
    while changed:
        changed = False
        for element in [element for element in remaining if element.kind != "patch"]:
            if element in shortened or not element_layers(element, vias) <= prune_layers \
                    or touches(element, kept_shapes, vias):
                continue
            points = set()
            for other in remaining:
                if other is not element and other.kind != "patch":
                    points |= contacts(element, other, vias)
            if len(points) > 1:
                continue

            # A wire that ends on a via kept for the layers above is cut back instead, since the
            # via's landing alone is below the minimum area.
            if element.kind == "segment" and points:
                layer, point = next(iter(points))
                above = [other for other in remaining if other.kind == "via" and other.points[0][:2] == point
                         and vias[other.via][0] == layer and not element_layers(other, vias) <= prune_layers]
                wires = [other for other in remaining if other is not element and other.kind != "via"
                         and other.layer == layer and on_segment(point, other.points[0][:2], other.points[-1][:2])]
                if above and not wires:
                    far = element.points[-1][:2] if element.points[0][:2] == point else element.points[0][:2]
                    length = stub_length(layer, sizes, units)
                    step = [(far[axis] > point[axis]) - (far[axis] < point[axis]) for axis in (0, 1)]
                    if abs(far[0] - point[0]) + abs(far[1] - point[1]) > length:
                        far = (point[0] + step[0] * length, point[1] + step[1] * length)
                    element.points = [point, far]
                    shortened.append(element)
                    changed = True
                    continue
            remaining.remove(element)
            removed.append(element)
            changed = True
    for patch in [element for element in remaining if element.kind == "patch"]:
        point = patch.points[0]
        if not any(layer == patch.layer and on_segment(point, start, end)
                   for other in remaining if other.kind != "patch" for layer, start, end in places(other, vias)):
            remaining.remove(patch)
            removed.append(patch)
    for element in shortened:
        print(f"{name}: cut back to {element.text()}")
    check_connected(name, remaining, kept, vias)
    return remaining, removed


def check_connected(name, elements, pins, vias):
    """Every kept pin must still reach every other through the wiring that is left."""
    pin_groups = {}
    for pin, layer, x0, y0, x1, y1 in pins:
        pin_groups.setdefault(pin, []).append((layer, x0, y0, x1, y1))
    nodes = [("element", index) for index in range(len(elements))] + [("pin", pin) for pin in pin_groups]
    parent = {node: node for node in nodes}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if contacts(elements[first], elements[second], vias):
                parent[find(("element", first))] = find(("element", second))
        for pin, shapes in pin_groups.items():
            if touches(elements[first], shapes, vias):
                parent[find(("element", first))] = find(("pin", pin))
    groups = {find(("pin", pin)) for pin in pin_groups}
    if len(groups) > 1:
        raise WiringError(f"{name}: the wiring left after the cut no longer joins its pins")


def read_changes(path):
    lost = {}
    kept = {}
    gained = set()
    new_pins = {}
    rerouted = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind, net, inst, pin = fields[:4]
        words = fields[4].split() if len(fields) > 4 else []
        shapes = [(words[i], int(words[i + 1]), int(words[i + 2]), int(words[i + 3]), int(words[i + 4]))
                  for i in range(0, len(words), 5)]
        if kind == "lost":
            lost.setdefault(net, []).extend(shapes)
        elif kind == "gained":
            gained.add(net)
            new_pins.setdefault(net, set()).add(f"{inst}/{pin}")
        elif kind == "reroute":
            rerouted.add(net)
        elif kind == "pin":
            kept.setdefault(net, []).extend((f"{inst}/{pin}",) + shape for shape in shapes)
        else:
            raise WiringError(f"{path}: unknown change {kind}")
    # a net to route again whole needs two pins left, or else it is only trimmed
    for net in rerouted:
        if len({shape[0] for shape in kept.get(net, [])}) >= 2:
            gained.add(net)
    return lost, kept, gained, new_pins


def command_trim(arguments):
    kinds, vias, sizes = lef_layers(arguments.tech_lef)
    lines = open(arguments.def_file).readlines()
    vias.update(def_vias(lines))
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    lost, kept, gained, new_pins = read_changes(arguments.changes)
    prune_layers = set(arguments.prune_layers.split(","))
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    trimmed = []
    extended = {}
    for name, first, last in entries(lines, start, end):
        if name not in lost and name not in gained:
            output.extend(lines[first:last + 1])
            continue
        head, routing, tail = split_entry("".join(lines[first:last + 1]))
        elements = parse_routing(routing, vias)

        # A net that gains pins and has wiring above the pruned layers keeps that wiring, so that
        # the upper masks stay as they are, and only the branches to its new pins are routed.
        if name in gained:
            upper = any(not element_layers(element, vias) <= prune_layers
                        for element in elements if element.kind != "patch")
            if not upper:
                output.extend(lines[first:last + 1])
                continue
            extended[name] = sorted(new_pins.get(name, ()))
            if not extended[name]:
                raise WiringError(f"{name}: a net to extend with no new pin")
            if name not in lost:
                output.extend(lines[first:last + 1])
                continue
        old_pins = [shape for shape in kept.get(name, []) if shape[0] not in extended.get(name, ())]
        # a net left with its driver alone needs no wiring, and a stub of it may break the minimum area
        pins = {shape[0] for shape in old_pins}
        if len(pins) < 2 and all(element_layers(element, vias) <= prune_layers
                                 for element in elements if element.kind != "patch"):
            remaining, removed = [], elements
        else:
            remaining, removed = trim(name, elements, lost[name], old_pins, vias, prune_layers, sizes, units)
        if not any(element.kind != "patch" and touches(element, lost[name], vias) for element in elements):
            raise WiringError(f"{name}: no wire or via reaches the pin that it loses")
        output.extend(join_entry(head, remaining, tail))
        layers = sorted({layer for element in removed for layer in element_layers(element, vias)})
        trimmed.append(name)
        print(f"{name}: {len(removed)} of {len(elements)} pieces taken out ({' '.join(layers)}), {len(remaining)} kept")
        for element in removed:
            print(f"    {element.text()}")
    output.extend(lines[end:])
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    with open(arguments.nets, "w") as stream:
        for name in sorted(gained - set(extended)):
            stream.write(name + "\n")
    with open(arguments.extend, "w") as stream:
        for name in sorted(extended):
            stream.write(" ".join([name] + extended[name]) + "\n")
    print(f"{len(trimmed)} nets trimmed, {len(gained - set(extended))} nets to route: "
          f"{' '.join(sorted(gained - set(extended)))}")
    print(f"{len(extended)} nets to extend: {' '.join(sorted(extended))}")


def head_pins(head):
    return {(head[index + 1], head[index + 2]) for index in range(len(head) - 3)
            if head[index] == "(" and head[index + 3] == ")"}


def extend_entry(name, old_text, routed_text):
    """The net's own entry with the branch's wiring after its old wiring, which is left as it was."""
    old_head, old_routing, old_tail = split_entry(old_text)
    new_head, new_routing, _ = split_entry(routed_text)
    if not head_pins(new_head) <= head_pins(old_head):
        raise WiringError(f"{name}: the branch joins pins that the patched DEF does not give the net")
    if not new_routing:
        raise WiringError(f"{name}: the branch was not routed")
    pieces = []
    for word in old_routing + new_routing:
        if word in ("+ROUTED", "NEW"):
            pieces.append([])
        else:
            pieces[-1].append(word)
    lines = ["    " + " ".join(old_head)]
    for number, piece in enumerate(pieces):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + " ".join(piece))
    if old_tail:
        lines.append("      " + " ".join(old_tail))
    lines[-1] += " ;"
    count = sum(1 for word in new_routing if word in ("+ROUTED", "NEW"))
    print(f"{name}: {count} pieces of new wiring after {len(pieces) - count} kept")
    return [line + "\n" for line in lines]


def command_splice(arguments):
    lines = open(arguments.def_file).readlines()
    routed_lines = open(arguments.routed).readlines()
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    extended = [line.split()[0] for line in open(arguments.extend) if line.strip()]
    start, end = section(routed_lines, "NETS")
    routed = {name: routed_lines[first:last + 1] for name, first, last in entries(routed_lines, start, end)
              if name in names or name in extended}
    missing = [name for name in names + extended if name not in routed]
    if missing:
        raise WiringError(f"{arguments.routed} has no regular wiring for {' '.join(missing)}")
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    for name, first, last in entries(lines, start, end):
        if name not in routed:
            output.extend(lines[first:last + 1])
            continue
        if name in extended:
            output.extend(extend_entry(name, "".join(lines[first:last + 1]), "".join(routed[name])))
            continue
        old_head = split_entry("".join(lines[first:last + 1]))[0]
        new_head, routing, _ = split_entry("".join(routed[name]))
        if old_head != new_head:
            raise WiringError(f"{name}: the routed net's pins differ from the patched DEF's")
        if not routing:
            raise WiringError(f"{name} was not routed")
        output.extend(routed[name])
        print(f"{name}: {sum(1 for line in routed[name] if 'NEW' in line or 'ROUTED' in line)} pieces of new wiring")
    output.extend(lines[end:])
    with open(arguments.output, "w") as stream:
        stream.writelines(output)


def main():
    parser = argparse.ArgumentParser(description="Wiring of a metal-only ECO, edited in the DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="take a lost pin's branch out of its net")
    trim_parser.add_argument("--def", dest="def_file", required=True)
    trim_parser.add_argument("--tech-lef", required=True)
    trim_parser.add_argument("--changes", required=True, help="pin changes written by the edit")
    trim_parser.add_argument("--prune-layers", required=True, help="layers on which a left stub is taken out")
    trim_parser.add_argument("--output", required=True)
    trim_parser.add_argument("--nets", required=True, help="list of the nets to route")
    trim_parser.add_argument("--extend", required=True, help="list of the nets to extend, each with its new pins")
    splice_parser = commands.add_parser("splice", help="put routed nets into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--extend", required=True)
    splice_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        (command_trim if arguments.command == "trim" else command_splice)(arguments)
    except WiringError as error:
        print(f"rxbb_eco_wiring: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

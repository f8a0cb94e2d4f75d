import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Judge the report database of an antenna deck run.")
parser.add_argument("--report", required=True, help="report database (.lyrdb) of the run")
parser.add_argument("--top", required=True, help="top cell that the run must have checked")
parser.add_argument("--table", help="tab-separated list of the violating nets, written here")
parser.add_argument("--kit-deck", action="store_true", help="a report of the kit's own deck, which gives no worst ratios")
arguments = parser.parse_args()

# rule of each step, with its layer and the property that holds its cumulative ratio
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]
STEPS = {}
for index, (layer, short) in enumerate(METALS):
    ratio = "m1_ratio" if index == 0 else f"sum_m1_{short}"
    STEPS[f"Ant.b_{layer}"] = (layer, ratio)
    STEPS[f"Ant.e_{layer}"] = (layer, ratio)
for index, (layer, short) in enumerate(VIAS):
    ratio = "sum_v1" if index == 0 else f"sum_v1_{short}"
    STEPS[f"Ant.d_{layer}"] = (layer, ratio)
    STEPS[f"Ant.f_{layer}"] = (layer, ratio)
OTHER_RULES = {"Ant.a": "GatPoly", "Ant.c": "Cont", "Ant.g": "diode", "Ant.h": "diode", "Ant.i": "diode"}
LIMITED = list(STEPS) + ["Ant.a", "Ant.c", "Ant.g"]
RULES = list(OTHER_RULES) + list(STEPS)
WORST = [] if arguments.kit_deck else [f"{rule}.worst" for rule in STEPS]

VALUE = re.compile(r"\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"(polygon|box): \((.*)\)$")
LIMIT = re.compile(r"[=:] ([0-9]+(?:\.[0-9]+)?)\.?$")
WORST_RATIO = re.compile(r"worst ratio (none|[0-9.eE+-]+)$")


class Unreadable(Exception):
    pass


def figure(ratio):
    return f"{ratio:.1f}" if ratio >= 10 else f"{ratio:.3f}"


def where(cell, location):
    text = f"({location[0]:.2f}, {location[1]:.2f})"
    if cell != arguments.top:
        text += f" in {cell}, so in each of its placements"
    return text


def read_items(root):
    nets = {}
    worst_at = {}
    items = root.find("items")
    for item in items if items is not None else []:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        if category not in RULES + WORST:
            raise Unreadable(f"item of an unknown category {category}")
        shape = SHAPE.match(values[0]) if values else None
        if not shape:
            raise Unreadable(f"item of {category} without a readable shape")
        points = [tuple(float(number) for number in point.split(",")) for point in shape.group(2).split(";")]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        location = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        properties = {}
        for value in values[1:]:
            found = VALUE.match(value)
            if not found:
                raise Unreadable(f"item of {category} with an unreadable value: {value}")
            properties[found.group(1)] = float(found.group(2))
        if category in WORST:
            worst_at.setdefault(category[:-len(".worst")], (cell, location))
            continue
        if category in STEPS and STEPS[category][1] not in properties:
            raise Unreadable(f"item of {category} without its ratio {STEPS[category][1]}")

        # The cumulative sums are added from rule to rule, so an item carries more of them the
        # later its rule comes. The ratio of each layer alone is the same on every gate of a net.
        identity = tuple(sorted((name, value) for name, value in properties.items() if not name.startswith("sum_")))
        key = (cell, identity) if properties else (cell, category, location)
        net = nets.setdefault(key, {"cell": cell, "location": location, "gates": set(), "rules": {},
                                    "properties": properties})
        net["gates"].add(location)
        net["rules"][category] = properties.get(STEPS[category][1]) if category in STEPS else None
    return nets, worst_at


def judge():
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"can't be read ({error})")
    top = root.findtext("top-cell")
    if top != arguments.top:
        raise Unreadable(f"top cell is {top}, not {arguments.top}")

    # every rule and every worst net once, so that a deck cut short can't pass
    descriptions = {}
    categories = root.find("categories")
    for category in categories.iter("category") if categories is not None else []:
        name = category.findtext("name")
        if name in descriptions:
            raise Unreadable(f"category {name} twice")
        descriptions[name] = (category.findtext("description") or "").strip()
    missing = [name for name in RULES + WORST if name not in descriptions]
    if missing:
        raise Unreadable(f"no category {', '.join(missing)}, so the deck did not run to its end")
    unknown = [name for name in descriptions if name not in RULES + WORST]
    if unknown:
        raise Unreadable(f"unknown categories {', '.join(unknown)}")

    limits = {}
    for rule in LIMITED:
        found = LIMIT.search(descriptions[rule])
        if not found:
            raise Unreadable(f"no limit in the description of {rule}: {descriptions[rule]}")
        limits[rule] = float(found.group(1))
    worst = {}
    for rule in STEPS if WORST else []:
        found = WORST_RATIO.fullmatch(descriptions[f"{rule}.worst"])
        if not found:
            raise Unreadable(f"unreadable worst ratio of {rule}: {descriptions[f'{rule}.worst']}")
        worst[rule] = None if found.group(1) == "none" else float(found.group(1))

    nets, worst_at = read_items(root)

    # worst ratio of every rule, and the nets that break it
    if worst:
        print(f"{'rule':<18} {'limit':>8} {'worst':>10} {'nets':>6}  net at")
    for rule, ratio in worst.items():
        at = where(*worst_at[rule]) if rule in worst_at else "-"
        count = sum(1 for net in nets.values() if rule in net["rules"])
        print(f"{rule:<18} {limits[rule]:>8.0f} {'none' if ratio is None else figure(ratio):>10} {count:>6}  {at}")

    # violations, the worst first, one line a net
    violations = sorted(nets.values(), key=lambda net: -max(ratio or 0.0 for ratio in net["rules"].values()))
    rows = []
    for net in violations:
        rules = sorted(net["rules"], key=RULES.index)
        first = rules[0]
        layers = STEPS[first][0] if first in STEPS else OTHER_RULES[first]
        if len(rules) > 1 and rules[-1] in STEPS and STEPS[rules[-1]][0] != layers:
            layers += f" to {STEPS[rules[-1]][0]}"
        ratios = ", ".join(rule if net["rules"][rule] is None else f"{rule} {figure(net['rules'][rule])}"
                           for rule in rules)
        diode = net["properties"].get("has_diode")
        if diode is None:
            note = ""
        elif not diode:
            note = ", no diffusion on the net"
        elif first.startswith(("Ant.b", "Ant.d")):
            note = f", a driver or diode on the net joined only above {STEPS[first][0]}"
        else:
            note = ", with a driver or diode"
        print(f"violation at {where(net['cell'], net['location'])}, {len(net['gates'])} gates, {layers}: {ratios}{note}")
        rows.append((net["cell"], f"{net['location'][0]:.3f}", f"{net['location'][1]:.3f}", str(len(net["gates"])),
                     first, layers, ratios, "" if diode is None else str(int(diode))))

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("cell\tx\ty\tgates\tfirst_rule\tlayers\tratios\thas_diode\n")
            for row in rows:
                table.write("\t".join(row) + "\n")

    if violations:
        count = len(violations)
        print(f"ANTENNA FAIL: {count} {'net breaks' if count == 1 else 'nets break'} the rules")
        return 1
    print("ANTENNA PASS: no net breaks the rules")
    return 0


# a report that can't be read ends as 2, apart from one that is read and shows violations
try:
    status = judge()
except Exception as error:
    print(f"ANTENNA ERROR: {arguments.report}: {error if isinstance(error, Unreadable) else repr(error)}")
    status = 2
sys.exit(status)

#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

TOLERANCE = 0.005
CLOCK_TREE = "clock tree"
REST = "rest"

SLICE_UNITS = [
    ("delay line", ["u_delay_line"]),
    ("accumulator", ["u_accumulator"]),
    (CLOCK_TREE, []),
    ("energy and noise floor", ["u_energy", "u_noise"]),
    ("adder trees", ["u_tree_i", "u_tree_q"]),
    (REST, []),
]
TOP_UNITS = [
    ("sample buffer", ["u_core.u_sample_buffer"]),
    (CLOCK_TREE, []),
    ("RAKE", ["u_core.u_rake"]),
    ("sequencer", ["u_core.u_sequencer"]),
    ("front end", ["u_core.u_frontend"]),
    ("peak detector", ["u_core.u_peak_detector"]),
    (REST, []),
]


class RecordError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    return path


def unit_of_name(name, units):
    for unit, prefixes in units:
        for prefix in prefixes:
            if name == prefix or name.startswith((prefix + ".", prefix + "/")):
                return unit
    return None


def read_liberty(path, pins):
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    groups = []
    for match in token.finditer(text):
        if match.group(1):
            groups.append((match.group(1), match.group(2).strip().strip('"')))
        elif match.group(0) == "}":
            if not groups:
                raise RecordError(f"{path}: unbalanced braces")
            groups.pop()
        elif len(groups) >= 3 and groups[-1][0] in ("pin", "bus") and groups[-2][0] == "cell":
            entry = pins.setdefault(groups[-2][1], {}).setdefault(groups[-1][1], {"direction": None, "clock": False})
            if match.group(3) == "direction":
                entry["direction"] = match.group(4).strip()
            elif match.group(3) == "clock" and match.group(4).strip() == "true":
                entry["clock"] = True
    if groups:
        raise RecordError(f"{path}: unbalanced braces")


# The Liberty files that the power check read. Those that it wrote into its own folder are taken
# from the folder given, so that a copy of the run stays readable after the next run.
def power_libraries(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    listed = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    here = re.search(r'set ::so::here "([^"]+)"', script)
    if not listed or not here:
        raise RecordError(f"{folder}/power/power.tcl names no Liberty files or no folder")
    libraries = []
    for name in re.findall(r'"([^"]+)"', listed.group(1)):
        path = Path(name)
        if path.parent == Path(here.group(1)):
            path = folder / "power" / path.name
        libraries.append(need(path))
    return libraries


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[[^\]]*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    ports = {}
    vectors = {}
    aliases = {}
    instances = {}
    position = 0

    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def bits(name):
        if name not in vectors:
            return [name]
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            position += 1
            continue
        if word == "module":
            statement()
            continue
        words = statement()

        # declarations
        if word in ("input", "output", "inout", "wire"):
            words = words[1:]
            width = None
            if words and words[0] == "[":
                close = words.index("]")
                high, low = "".join(words[1:close]).split(":")
                width = (int(high), int(low))
                words = words[close + 1:]
            for item in words:
                if item == ",":
                    continue
                if width:
                    vectors[plain(item)] = width
                if word != "wire":
                    for bit in bits(plain(item)):
                        ports[bit] = word
            continue
        if word == "assign":
            words = [plain(item) for item in words[1:]]
            if len(words) != 3 or words[1] != "=":
                raise RecordError(f"{path}: unread assignment {' '.join(words)}")
            aliases[words[0]] = words[2]
            continue

        # instances
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise RecordError(f"{path}: unread statement {' '.join(words[:8])}")
        master, name = words[0], plain(words[1])
        connections = []
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise RecordError(f"{path}: unread connection of {name} at {' '.join(words[index:index + 4])}")
            close = words.index(")", index + 3)
            for item in words[index + 3:close]:
                if item in ("{", "}", ",") or item[0].isdigit():
                    continue
                connections.extend((words[index + 1], bit) for bit in bits(plain(item)))
            index = close + 1
        instances[name] = (master, connections)

    if not instances:
        raise RecordError(f"{path} holds no instances")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        instances = {name: (master, [(pin, resolve(net)) for pin, net in connections])
                     for name, (master, connections) in instances.items()}
        ports = {resolve(net): kind for net, kind in ports.items()}
    return instances, ports


# Registers, macros, clock gates and the wrappers' cells keep the source's path in their names and
# belong to the unit that it names. Every other cell is shared among the units of the pins that it
# drives, unless all of those are clock pins: then it is part of the clock tree.
def attribute(folder, netlist, units, blocks):
    pins = {}
    for library in power_libraries(folder):
        read_liberty(library, pins)
    instances, ports = netlist
    unknown = sorted({master for master, _ in instances.values() if master not in pins})
    if unknown:
        raise RecordError(f"{folder}: no Liberty for {', '.join(unknown[:5])}")

    # drivers and loads
    loads = {}
    outputs = {}
    sequential = set()
    for name, (master, connections) in instances.items():
        cell = pins[master]
        if any(entry["clock"] for entry in cell.values()):
            sequential.add(name)
        for pin, net in connections:
            if cell.get(pin, {}).get("direction") is None:
                raise RecordError(f"{folder}: {master} has no direction for pin {pin}")
            if cell[pin]["direction"] == "output":
                outputs.setdefault(name, []).append(net)
            elif cell[pin]["direction"] == "input":
                loads.setdefault(net, []).append((name, cell[pin]["clock"]))
    for net, kind in ports.items():
        if kind == "output":
            loads.setdefault(net, []).append((None, False))

    # cells that end a path
    weights = {}
    for name in instances:
        if name in blocks:
            weights[name] = {REST: 1.0}
        elif name in sequential or name not in outputs:
            weights[name] = {unit_of_name(name, units) or REST: 1.0}

    # loads before their drivers, ordered without recursion
    def fanout(name):
        return iter([load for net in outputs[name] for load, _ in loads.get(net, []) if load is not None])

    order = []
    state = {}
    for root in instances:
        if root in weights or root in state:
            continue
        stack = [(root, fanout(root))]
        state[root] = "open"
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load in weights or state.get(load) == "done":
                    continue
                if state.get(load) == "open":
                    raise RecordError(f"{folder}: a loop of combinational cells runs through {load}")
                state[load] = "open"
                stack.append((load, fanout(load)))
                break
            else:
                state[name] = "done"
                order.append(name)
                stack.pop()

    # shares, from the loads back
    clock_network = set()
    clock_tree = set()
    for name in order:
        share = {}
        count = 0
        clock_only = True
        for net in outputs[name]:
            for load, clock in loads.get(net, []):
                count += 1
                if load is None:
                    clock_only = False
                    share[REST] = share.get(REST, 0.0) + 1.0
                    continue
                if not (clock or load in clock_network):
                    clock_only = False
                for unit, weight in weights[load].items():
                    share[unit] = share.get(unit, 0.0) + weight
        named = unit_of_name(name, units)
        if named or "." in name:
            weights[name] = {named or REST: 1.0}
            if count and clock_only:
                clock_network.add(name)
        elif count and clock_only:
            weights[name] = {CLOCK_TREE: 1.0}
            clock_network.add(name)
            clock_tree.add(name)
        elif count:
            weights[name] = {unit: value / count for unit, value in share.items()}
        else:
            weights[name] = {REST: 1.0}
    return weights, clock_tree


def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    for key in ("verdict", "figures", "top"):
        if key not in report:
            raise RecordError(f"{folder}/report.json has no {key}")
    return report


def figure(report, folder, key):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise RecordError(f"{folder}/report.json has no figure {key}")
    return float(value)


def power_by_unit(folder, netlist, units, blocks=()):
    weights, clock_tree = attribute(folder, netlist, units, set(blocks))
    path = need(folder / "power" / "instances.tsv")
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        raise RecordError(f"{path} has no instance, cell and total_w columns")

    totals = {unit: 0.0 for unit, _ in units}
    listed = set()
    for row in rows:
        name = row["instance"]
        try:
            power = float(row["total_w"]) * 1e3
        except ValueError:
            raise RecordError(f"{path}: unread power of {name}") from None
        listed.add(name)
        if name in blocks:
            if power != 0.0:
                raise RecordError(f"{path}: {name} carries {power:.3f} mW, where its own run's power was expected")
            continue
        if name not in weights:
            # fill cells, which the netlist leaves out
            if power != 0.0:
                raise RecordError(f"{path}: {name} ({row['cell']}, {power:.3f} mW) is not in the netlist")
            continue
        for unit, weight in weights[name].items():
            totals[unit] += power * weight

    missing = sorted(set(weights) - listed)
    if missing:
        raise RecordError(f"{path} lacks {len(missing)} instances of the netlist, {missing[0]} first")
    for unit, prefixes in units:
        for prefix in prefixes:
            if not any(unit_of_name(name, [(unit, [prefix])]) for name in weights):
                raise RecordError(f"{folder}: no instance under {prefix} for the {unit}")
    if not clock_tree:
        raise RecordError(f"{folder}: no clock-tree cell found")
    synthesized = sum(1 for name in clock_tree if re.fullmatch(r"_\d+_", name))
    return totals, {"clock_cells": len(clock_tree), "synthesized": synthesized}


def sample_tree(path):
    text = need(path).read_text()
    insertion = [float(value) for value in re.findall(r"^insertion\s+(-?\d+\.\d+) ns", text, flags=re.M)]
    skew = [float(value) for value in re.findall(r"^skew\s+(-?\d+\.\d+) ns", text, flags=re.M)]
    verdicts = re.findall(r"^verdict clock (\w+) (\w+)", text, flags=re.M)
    if not insertion or not len(insertion) == len(skew) == len(verdicts):
        raise RecordError(f"{path}: no complete summary of insertion and skew")
    return max(insertion), max(skew), verdicts


def corner_of(folder):
    found = {match.group(1) for library in power_libraries(folder)
             for match in [re.search(r"stdcell_(\w+)\.lib$", library.name)] if match}
    if len(found) != 1:
        raise RecordError(f"{folder}: the power check read no single cell library")
    return found.pop()


def column(label, commit, slice_folder, top_folder, log):
    slice_report = read_report(slice_folder)
    top_report = read_report(top_folder)
    entry = {"label": label, "commit": commit, "figures": {}, "clock_checks": []}

    # slice
    slice_power = figure(slice_report, slice_folder, "power_mw")
    netlist = read_netlist(slice_folder / "layout" / "final.v")
    units, slice_notes = power_by_unit(slice_folder, netlist, SLICE_UNITS)
    total = sum(units.values())
    if abs(total - slice_power) > TOLERANCE * slice_power:
        raise RecordError(f"{slice_folder}: the units add up to {total:.3f} mW against power_mw {slice_power:.3f}")
    entry["slice"] = dict(units, total=slice_power)

    # top, with each slice at its own run's power
    top_power = figure(top_report, top_folder, "power_mw")
    netlist = read_netlist(top_folder / "layout" / "final.v")
    blocks = [name for name, (master, _) in netlist[0].items() if master == slice_report["top"]]
    if not blocks:
        raise RecordError(f"{top_folder}: no instance of {slice_report['top']}")
    units, top_notes = power_by_unit(top_folder, netlist, TOP_UNITS, blocks)
    units["slices"] = len(blocks) * slice_power
    total = sum(units.values())
    if abs(total - top_power) > TOLERANCE * top_power:
        raise RecordError(f"{top_folder}: the units and {len(blocks)} slices add up to {total:.3f} mW "
                          f"against power_mw {top_power:.3f}")
    entry["top"] = dict(units, total=top_power)

    # figures of both runs and of the flat clock check
    for level, folder, report in (("slice", slice_folder, slice_report), ("top", top_folder, top_report)):
        for key in ("placed_cells", "cell_area_um2", "wire_length_um", "setup_slack_ns", "hold_slack_ns"):
            entry["figures"][(level, key)] = figure(report, folder, key)
        entry["figures"][(level, "verdict")] = report["verdict"]
    for key in ("clock_latency_ns", "clock_skew_ns"):
        entry["figures"][("slice", key)] = figure(slice_report, slice_folder, key)
    if log:
        insertion, skew, entry["clock_checks"] = sample_tree(log)
        entry["figures"][("top", "tree_insertion_ns")] = insertion
        entry["figures"][("top", "tree_skew_ns")] = skew
    entry["notes"] = {"slice": slice_notes, "top": top_notes, "blocks": len(blocks),
                      "corners": {corner_of(slice_folder), corner_of(top_folder)}}
    entry["sources"] = [commit, str(slice_folder), str(top_folder)] + ([str(log)] if log else [])
    return entry


def simple_table(header, rows):
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join([cells[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(cells[1:], widths[1:])])

    return [rule, line(header).rstrip(), rule] + [line(cells).rstrip() for cells in rows] + [rule]


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False) + "\n"


def count_words(number):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]
    return words[number] if number < len(words) else str(number)


def write(columns, output):
    labels = [entry["label"] for entry in columns]
    compare = len(columns) > 1
    header = labels + (["change"] if compare else [])

    def power_rows(level, units):
        rows = []
        for unit in units:
            values = [entry[level][unit] for entry in columns]
            name = {"total": "total" if level == "slice" else "block total",
                    "slices": f"{count_words(columns[-1]['notes']['blocks'])} slices"}.get(unit, unit)
            rows.append([name] + [f"{value:.2f}" for value in values]
                        + ([f"{values[-1] - values[0]:+.2f}"] if compare else []))
        return rows

    def figure_rows(level, keys):
        rows = [["commit"] + [entry["commit"] for entry in columns] + ([""] if compare else [])]
        for key, name, form in keys:
            values = [entry["figures"].get((level, key)) for entry in columns]
            texts = ["not given" if value is None else form.format(value) for value in values]
            if compare:
                given = values[0] is not None and values[-1] is not None
                texts.append(form.replace("{:", "{:+").format(values[-1] - values[0]) if given else "")
            rows.append([name] + texts)
        rows.append(["sign-off"] + [entry["figures"][(level, "verdict")] for entry in columns]
                    + ([""] if compare else []))
        return rows

    common = [
        ("placed_cells", "cells", "{:,.0f}"),
        ("cell_area_um2", "cell area (um2)", "{:,.0f}"),
        ("wire_length_um", "wire length (um)", "{:,.0f}"),
        ("setup_slack_ns", "setup slack (ns)", "{:.3f}"),
        ("hold_slack_ns", "hold slack (ns)", "{:.3f}"),
    ]
    slice_units = [unit for unit, _ in SLICE_UNITS] + ["total"]
    top_units = [unit for unit, _ in TOP_UNITS] + ["slices", "total"]
    corners = sorted(set().union(*(entry["notes"]["corners"] for entry in columns)))
    synthesized = max(entry["notes"][level]["synthesized"] for entry in columns for level in ("slice", "top"))
    checks = sorted(set().union(*(entry["clock_checks"] for entry in columns)))
    modes = sorted({mode for mode, _ in checks})
    clock_corners = sorted({corner for _, corner in checks})

    lines = [".. generated by scripts/power_table.py from these sign-off runs (label: commit, slice, top, clock log)"]
    lines += [f"   {entry['label']}: {', '.join(entry['sources'])}" for entry in columns]
    lines += [
        "",
        "Power by unit",
        "=============",
        "",
        paragraph(
            "Power is the sign-off command's figure for the full-rate workload of the testbench, on the routed "
            f"layout with extracted parasitics at the {' and '.join(corners)} corner. Each column is one build "
            "of both levels, and powers are in mW."
            + (" The last column gives the change from the first column to the last." if compare else "")),
        "Correlator slice",
        "----------------",
        "",
        *simple_table(["unit"] + header, power_rows("slice", slice_units)),
        "",
        *simple_table(["slice"] + header, figure_rows("slice", common + [
            ("clock_latency_ns", "clock insertion (ns)", "{:.3f}"),
            ("clock_skew_ns", "clock skew (ns)", "{:.3f}")])),
        "",
        "Top",
        "---",
        "",
        *simple_table(["unit"] + header, power_rows("top", top_units)),
        "",
        *simple_table(["top"] + header, figure_rows("top", common + [
            ("tree_insertion_ns", "sample tree insertion (ns)", "{:.3f}"),
            ("tree_skew_ns", "sample tree skew (ns)", "{:.3f}")])),
        "",
        "Notes",
        "-----",
        "",
        paragraph(
            "A unit holds every cell whose name keeps the source's path into it. In the slice these are "
            "``u_delay_line``, ``u_accumulator``, ``u_energy`` with ``u_noise``, and ``u_tree_i`` with "
            "``u_tree_q``. At the top they are ``u_core.u_sample_buffer``, ``u_core.u_rake``, "
            "``u_core.u_sequencer`` (which holds the distribution registers of the slices), "
            "``u_core.u_frontend`` and ``u_core.u_peak_detector``. Cells without such a path, which are the "
            "synthesized logic and the buffers, hold cells and repair cells of the layout, are shared among "
            "the units of the pins that they drive, through any chain of such cells. A buffer that drives ten "
            "pins in the adder trees and one in the delay line thus counts 10/11 to the trees."),
        paragraph(
            "The clock tree holds every cell without a source path whose loads are all clock pins, directly or "
            "through other cells of the clock network. These are the buffers and inverters that the layout "
            "built on the clock nets (``clkbuf_*``), at the top also the root buffer, balance cells and "
            "scan branch delays that the layout scripts place on the sample and scan clocks"
            + (f", and {count_words(synthesized)} clock inverters of the synthesis" if synthesized else "")
            + ". The clock gates, the rate mux and the scan muxes are cells of the source, so they stay with "
            "their unit or with the rest."),
        paragraph(
            "The rest is all other logic of the level: its own registers, the configuration, command and output "
            "logic, the cells that drive output ports, the tap memory at the top, and the cells of the top that "
            "drive slice ports. At the top every slice counts with the power of the slice's own run, as in the "
            "sign-off command, and each level's units must add up to its power_mw within 0.5%."),
        paragraph(
            "Setup and hold slack are the worst of the level's own run over all modes and corners. The top's "
            "run times the slices by their timing model. Insertion and skew of the slice are those of its own "
            "registers from its clock pin. Those of the top are the sample tree's through both levels, from "
            "the flat clock check, as the worst over the "
            + (f"{' and '.join(modes)} modes at the {' and '.join(clock_corners)} corners." if checks
               else "modes and corners that it reads.")),
    ]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Table the power of each unit of both levels, a column for each build.")
    parser.add_argument("--column", nargs="+", action="append", required=True,
                        metavar="LABEL COMMIT SLICE_RUN TOP_RUN [CLOCK_LOG]",
                        help="a label, a commit, the sign-off folders of the slice and the top, and optionally "
                             "the log of the flat clock check")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    columns = []
    try:
        for values in arguments.column:
            if len(values) not in (4, 5):
                raise RecordError(f"--column takes 4 or 5 values, not '{' '.join(values)}'")
            label, commit, slice_folder, top_folder = values[:4]
            log = Path(values[4]) if len(values) == 5 else None
            entry = column(label, commit, Path(slice_folder), Path(top_folder), log)
            columns.append(entry)
            print(f"{label}: slice {entry['slice']['total']:.3f} mW, top {entry['top']['total']:.3f} mW")
        write(columns, arguments.output)
    except RecordError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.output}: {len(columns)} columns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

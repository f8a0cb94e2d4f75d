#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def triple(text, source, what):
    match = re.fullmatch(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)", text)
    if match is None or match.group(1) == "" or match.group(3) == "":
        raise SystemExit(f"{source}: no minimum and maximum in {what}: {text}")
    return float(match.group(1)), float(match.group(3))


def window(source, blocks, latch):
    # the latch's setup and hold for a falling GATE, and the delay from a clear of the flop that drives
    # GATE to the fall at the latch
    cells = {}
    for block in blocks:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        cells[instance.group(1).replace("\\", "").strip() if instance else ""] = block
    if latch not in cells:
        raise SystemExit(f"{source}: no cell {latch}")
    found = {}
    for check in ("SETUP", "HOLD"):
        match = re.search(rf"\({check} \(negedge GATE\) \(posedge CLK\) (\([^)]*\))\)", cells[latch])
        if match is None:
            raise SystemExit(f"{source}: no {check} of a falling GATE at {latch}")
        found[check] = triple(match.group(1), source, f"{check} at {latch}")
    wires = re.findall(r"\(INTERCONNECT (\S+)/Q (\S+)/GATE (\([^)]*\)) (\([^)]*\))\)", cells.get("", ""))
    drivers = [(driver.replace("\\", ""), fall) for driver, load, rise, fall in wires
               if load.replace("\\", "") == latch]
    if len(drivers) != 1:
        raise SystemExit(f"{source}: {len(drivers)} wires from a flop to {latch}/GATE, 1 expected")
    driver, fall = drivers[0]
    match = re.search(r"\(IOPATH RESET_B Q \(\) (\([^)]*\))\)", cells.get(driver, ""))
    if match is None:
        raise SystemExit(f"{source}: no clear arc at {driver}")
    clear = triple(match.group(1), source, f"the clear of {driver}")
    wire = triple(fall, source, f"the wire from {driver} to {latch}")
    print(f"{source}: {latch} setup {found['SETUP']}, hold {found['HOLD']}, clear of {driver} {clear}, wire {wire}")
    return {"gate_setup": found["SETUP"], "gate_hold": found["HOLD"],
            "clear_to_gate": tuple(a + b for a, b in zip(clear, wire))}


def timing(source, blocks):
    # arcs of every cell and the wires of the top, with names as the netlist writes them
    arcs = {}
    outputs = {}
    sequential = set()
    for block in blocks:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        name = instance.group(1).replace("\\", "").strip() if instance else ""
        for start, end, rise, fall in re.findall(r"\(IOPATH (\w+) (\w+) (\([^)]*\)) (\([^)]*\))\)", block):
            arcs.setdefault((name, start, end), (rise, fall))
            outputs.setdefault((name, start), {}).setdefault(end, (rise, fall))
            if start == "CLK":
                sequential.add(name)
    wires = {}
    top = next((block for block in blocks if re.search(r"\(INSTANCE\s*\)", block)), "")
    for driver, load, rise, fall in re.findall(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)", top):
        wires.setdefault(driver.replace("\\", ""), []).append((load.replace("\\", ""), rise, fall))
    return arcs, outputs, sequential, wires


def delay(text, source, what, index, rising):
    # one value of a (rise) (fall) pair, or of a single triple
    rise, fall = text if isinstance(text, tuple) else (text, text)
    return triple(rise if rising else fall, source, what)[index]


def route(source, design, start, rising, end, index, required=True):
    # the earliest arrival at the pin end of a change at the pin start, through wires and combinational cells.
    # an output named Y inverts, and so does an input named with _N, as in the kit's names
    arcs, outputs, sequential, wires = design
    best = None
    paths = [(start, rising, 0.0, 0)]
    while paths:
        pin, sense, total, depth = paths.pop()
        for load, rise, fall in wires.get(pin, []):
            arrival = total + delay((rise, fall), source, f"the wire {pin} {load}", index, sense)
            if load == end:
                if best is None or arrival < best[0]:
                    best = (arrival, sense)
                continue
            instance, name = load.rsplit("/", 1)
            if instance in sequential or depth >= 8:
                continue
            for output, pair in outputs.get((instance, name), {}).items():
                changed = sense != ((output == "Y") != name.endswith("_N"))
                paths.append((f"{instance}/{output}", changed,
                              arrival + delay(pair, source, f"{instance} {name} {output}", index, changed), depth + 1))
    if best is None and required:
        raise SystemExit(f"{source}: no path from {start} to {end}")
    return best


def data_window(source, blocks, registers):
    # the narrow-rate stages' windows for a falling D, as offsets of the select's fall at the first stage's D from
    # the clock edge of both stages. the second stage's D follows the select only where a gate of the majority
    # lies between them
    design = timing(source, blocks)
    arcs = design[0]
    cells = []
    for register in registers[:2]:
        found = sorted({cell for cell, start, end in arcs if cell == register or cell.startswith(register + "$")})
        if len(found) != 1:
            raise SystemExit(f"{source}: {len(found)} cells for {register}, 1 expected")
        cells.append(found[0])
    select = sorted({cell for cell, start, end in arcs if cell == registers[3] or cell.startswith(registers[3] + "$")})
    if len(select) != 1:
        raise SystemExit(f"{source}: {len(select)} cells for {registers[3]}, 1 expected")
    values = {}
    for index in (0, 1):
        arrivals = []
        for cell in cells:
            block = next((block for block in blocks if re.search(rf"\(INSTANCE\s*{re.escape(cell)}\s*\)",
                                                                  block.replace("\\", ""))), "")
            limits = []
            for check in ("SETUP", "HOLD"):
                match = re.search(rf"\({check} \(negedge D\) \(posedge CLK\) (\([^)]*\))\)", block)
                if match is None:
                    raise SystemExit(f"{source}: no {check} of a falling D at {cell}")
                limits.append(triple(match.group(1), source, f"the {check.lower()} at {cell}")[index])
            arrival, rising = route(source, design, f"{select[0]}/Q", False, f"{cell}/D", index, False) or (None, None)
            if rising:
                raise SystemExit(f"{source}: a fall of the select rises at {cell}/D")
            arrivals.append((arrival, limits))
        (first, (first_setup, first_hold)), (second, (second_setup, second_hold)) = arrivals
        if first is None:
            raise SystemExit(f"{source}: no path from the select to {cells[0]}/D")
        figures = {"data_first_from": -first_setup, "data_first_to": first_hold, "data_select": first}
        if second is None:
            figures.update(data_second_from=-first_setup, data_second_to=first_hold)
        else:
            figures.update(data_second_from=-second_setup - (second - first), data_second_to=second_hold - (second - first))
        for key, value in figures.items():
            values.setdefault(key, []).append(value)
    print(f"{source}: " + ", ".join(f"{key[5:]} ({low:.4f}, {high:.4f})" for key, (low, high) in values.items()))
    return values


def start_case(source, blocks, registers):
    # the joint reset at the start of narrow rate: the clear of the narrow-rate first stage, the earliest of its
    # falls after which the second stage still takes the 1 at its edge, the changes that both stages and the select make at
    # the full-rate first stage's D, with that flop's window for a rising D, and the select's fall at the
    # narrow-rate first stage's D
    design = timing(source, blocks)
    arcs = design[0]
    names = {}
    for role, register in zip(("first", "second", "sampled", "select"), registers):
        found = sorted({cell for cell, start, end in arcs if cell == register or cell.startswith(register + "$")})
        if len(found) != 1:
            raise SystemExit(f"{source}: {len(found)} cells for {register}, 1 expected")
        names[role] = found[0]
    first, second, sampled, select = (names[role] for role in ("first", "second", "sampled", "select"))
    checks = {}
    for check, edge, cell in (("SETUP", "posedge", sampled), ("HOLD", "posedge", sampled), ("HOLD", "negedge", second)):
        block = next((block for block in blocks if re.search(rf"\(INSTANCE\s*{re.escape(cell)}\s*\)",
                                                              block.replace("\\", ""))), "")
        match = re.search(rf"\({check} \({edge} D\) \(posedge CLK\) (\([^)]*\))\)", block)
        if match is None:
            raise SystemExit(f"{source}: no {check} of a {edge} D at {cell}")
        checks[(check, cell)] = match.group(1)
    for cell, start in ((first, "RESET_B"), (second, "CLK")):
        if (cell, start, "Q") not in arcs:
            raise SystemExit(f"{source}: no arc from {start} to Q at {cell}")
    values = {}
    for index in (0, 1):
        to_second = route(source, design, f"{first}/Q", False, f"{second}/D", index)
        first_rise = route(source, design, f"{first}/Q", False, f"{sampled}/D", index)
        second_fall = route(source, design, f"{second}/Q", True, f"{sampled}/D", index)
        select_rise = route(source, design, f"{select}/Q", False, f"{sampled}/D", index)
        select_first = route(source, design, f"{select}/Q", False, f"{first}/D", index)
        if to_second[1] or not first_rise[1] or second_fall[1] or not select_rise[1] or select_first[1]:
            raise SystemExit(f"{source}: the enables and the select do not reach {sampled}/D as a nor of the three")
        figures = {
            "start_clear": delay(arcs[(first, "RESET_B", "Q")], source, f"the clear of {first}", index, False),
            "start_capture": delay(checks[("HOLD", second)], source, f"the hold at {second}", index, False)
                             - to_second[0],
            "start_first_rise": first_rise[0],
            "start_second_fall": delay(arcs[(second, "CLK", "Q")], source, f"{second} CLK Q", index, True)
                                 + second_fall[0],
            "start_select_rise": select_rise[0],
            "start_select_first": select_first[0],
            "start_setup": delay(checks[("SETUP", sampled)], source, f"the setup at {sampled}", index, True),
            "start_hold": delay(checks[("HOLD", sampled)], source, f"the hold at {sampled}", index, True),
        }
        for key, value in figures.items():
            values.setdefault(key, []).append(value)
    print(f"{source}: " + ", ".join(f"{key[6:]} ({low:.4f}, {high:.4f})" for key, (low, high) in values.items()))
    return values


def sdf(args):
    # the slices simulate as their RTL, so the delays of the slice views have nowhere to go, and timing
    # checks stay only at the named cells
    for source, target, arguments in zip(args.sdf, args.output, args.window_output):
        text = open(source).read().rstrip()
        if not text.endswith(")"):
            raise SystemExit(f"{source}: file ends early")
        blocks = re.split(r"\n (?=\(CELL\b)", text[:-1].rstrip())
        header, blocks = blocks[0], blocks[1:]
        case = start_case(source, blocks, args.start_registers)
        case.update(data_window(source, blocks, args.start_registers))
        kept = [header]
        dropped = 0
        checked = set()
        for block in blocks:
            cell = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', block)
            if cell is None:
                raise SystemExit(f"{source}: a cell without CELLTYPE")
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
            instance = instance.group(1).replace("\\", "").strip() if instance else ""
            if cell.group(1) in args.drop_cell:
                dropped += 1
                continue
            if "(TIMINGCHECK" in block:
                if instance in args.checks_at:
                    checked.add(instance)
                else:
                    block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n)", "", block, flags=re.S)
                    if "(TIMINGCHECK" in block:
                        raise SystemExit(f"{source}: timing checks of {instance} not taken out")
            kept.append(block)
        if dropped != args.expect_dropped:
            raise SystemExit(f"{source}: {dropped} cells of {', '.join(args.drop_cell)}, {args.expect_dropped} expected")
        missing = sorted(set(args.checks_at) - checked)
        if missing:
            raise SystemExit(f"{source}: no timing checks at {', '.join(missing)}")
        open(target, "w").write("\n ".join(kept) + "\n)\n")
        print(f"{target}: {len(kept) - 1} cells kept, {dropped} left out, timing checks at {len(checked)}")
        values = window(source, kept[1:], args.latch)
        values.update(case)
        for index, name in enumerate(("min", "max")):
            with open(arguments.replace("VALUE", name), "w") as out:
                out.write(" ".join(f"+{key}={value[index]:.4f}" for key, value in values.items()) + "\n")


NUMBER = r"(-?[\d.]+)"

FIGURES = {
    "corner": r"corner: (\S+)",
    "value": r"value: (\S+)",
    "lane": r"lane: (\d+)",
    "steps": r"steps: (\d+)",
    "to_full": r"switches: (\d+) to full rate",
    "to_narrow": r"switches: \d+ to full rate, (\d+) to narrow rate",
    "sample": r"resets: (\d+) sample",
    "system": r"resets: \d+ sample, (\d+) system",
    "joint": r"resets: \d+ sample, \d+ system, (\d+) joint",
    "longest": rf"longest switch: {NUMBER} ns",
    "mux_high": rf"rate mux output narrowest: high {NUMBER} ns",
    "mux_low": rf"rate mux output narrowest: high .* low {NUMBER} ns at",
    "root_high": rf"tree root narrowest: high {NUMBER} ns",
    "root_low": rf"tree root narrowest: high .* low {NUMBER} ns at",
    "full_mux_high": rf"settled full rate: rate mux output high {NUMBER} ns",
    "full_mux_low": rf"settled full rate: rate mux output high \S+ ns, low {NUMBER} ns",
    "full_root_high": rf"settled full rate: .* tree root high {NUMBER} ns",
    "full_root_low": rf"settled full rate: .* tree root high \S+ ns, low {NUMBER} ns",
    "narrow_mux_high": rf"settled narrow rate: rate mux output high {NUMBER} ns",
    "narrow_mux_low": rf"settled narrow rate: rate mux output high \S+ ns, low {NUMBER} ns",
    "narrow_root_high": rf"settled narrow rate: .* tree root high {NUMBER} ns",
    "narrow_root_low": rf"settled narrow rate: .* tree root high \S+ ns, low {NUMBER} ns",
    "short_mux": r"pulses under 4\.0 ns: (\d+) at the rate mux output",
    "short_root": r"pulses under 4\.0 ns: \d+ at the rate mux output, (\d+) at the tree root",
    "unknown_mux": r"unknown levels: (\d+) at the rate mux output",
    "unknown_root": r"unknown levels: \d+ at the rate mux output, (\d+) at the tree root",
    "off_mux": r"pulses off the settled rate: (\d+) at the rate mux output",
    "off_root": r"pulses off the settled rate: \d+ at the rate mux output, (\d+) at the tree root",
    "incomplete": r"switches not complete: (\d+)",
    "abort": r"ABORT words missing: (\d+)",
    "register": r"register words wrong: (\d+)",
    "unexpected": r"unexpected receive words: (\d+)",
    "commands": r"command words not taken: (\d+)",
    "outputs": r"unknown control outputs: (\d+)",
    "sweep_from": rf"reset sweep: from {NUMBER} to",
    "sweep_to": rf"reset sweep: from \S+ to {NUMBER} ns",
    "sweep_points": r"reset sweep: .* ns, (\d+) points",
    "sweep_short": r"reset sweep failures: (\d+) pulses under 4\.0 ns",
    "sweep_unknown": r"reset sweep failures: \d+ pulses under 4\.0 ns, (\d+) unknown levels",
    "sweep_incomplete": r"reset sweep failures: .* unknown levels, (\d+) not complete",
    "gate_setup": rf"sweep window: setup {NUMBER} ns",
    "gate_hold": rf"sweep window: setup \S+ ns, hold {NUMBER} ns",
    "enables": r"both enables high: (\d+)",
    "gates": r"both gated clocks high: (\d+)",
    "start_points": r"narrow start case: (\d+) points",
    "start_failed": r"narrow start case: \d+ points, (\d+) failed",
    "jumps_narrow": r"pairs 10 to 01: (\d+) narrow-rate side",
    "jumps_full": r"pairs 10 to 01: \d+ narrow-rate side, (\d+) full-rate side",
    "verdict": r"RATE MUX SWITCH (PASS|FAIL)",
    "status": r"exit status: (\d+)",
    "checked": r"timing check report read: (\d+) violations",
    "elsewhere": r"timing check report read: \d+ violations, (\d+) elsewhere not judged",
}

POINT = re.compile(rf"^sweep point (\d+): ([a-z ]+), aimed {NUMBER} ns, gap {NUMBER} ns, from {NUMBER} to {NUMBER} ns, "
                   rf"clear (?:{NUMBER} ns|none), enable fell (?:{NUMBER} ns|none), open (\S+), overlap {NUMBER} ns, "
                   rf"by (select|clear), first stage fell (?:{NUMBER} ns|none), pairs 10 to 01 (\d+) narrow, (\d+) full$",
                   re.M)
CALIBRATION = re.compile(rf"^sweep calibration: ([a-z ]+), clock to latch {NUMBER} ns, "
                         rf"(?:port to clear {NUMBER} ns, overlap {NUMBER} ns at no gap|no clear at no gap"
                         rf"(?:, port to select {NUMBER} ns, overlap {NUMBER} ns)?)$", re.M)
DATA_WINDOW = re.compile(rf"^sweep data window: first stage {NUMBER} to {NUMBER} ns, second stage {NUMBER} to {NUMBER} ns, "
                         rf"select to data {NUMBER} ns, clock to stages {NUMBER} ns, offsets from", re.M)
VIOLATION = re.compile(rf"^timing check violation: {NUMBER} ns, (\w+) at (\S+), short by {NUMBER} ns$", re.M)
SINCE = rf"(?:{NUMBER} ns|none)"
START = re.compile(rf"^narrow start point (\d+): aimed {NUMBER} ns, clock {SINCE}, clear {SINCE}, second rose {SINCE}, "
                   rf"second fell {SINCE}, stages leave data from {SINCE} to {SINCE}, select reaches data {SINCE}, "
                   rf"data rose {SINCE}, data fell {SINCE}, sampled rose {SINCE}, enables together (\d+), "
                   rf"gates together (\d+), short pulses (\d+), narrowest mux high {NUMBER} ns, low {NUMBER} ns, "
                   rf"root high {NUMBER} ns, low {NUMBER} ns, from {NUMBER} to {NUMBER} ns, "
                   rf"pairs 10 to 01 (\d+) narrow, (\d+) full$", re.M)
START_KEYS = ("point", "aimed", "clock", "clear", "second_rose", "second_fell", "stages_from", "stages_to", "select",
              "data_rose", "data_fell", "sampled_rose", "enables", "gates", "short", "mux_high", "mux_low", "root_high",
              "root_low", "from", "to", "jumps_narrow", "jumps_full")
START_POINTS = 24
# a change less than half a clk_fs2 period after the edge was made at that edge
FS2_HALF = 8.013
# a run of the narrow-rate start case alone has no sweep
SWEEP_ONLY = ("gate_setup", "gate_hold")
KINDS = ("joint", "system first", "sample first")

NARROWEST = [key for key in FIGURES if key.endswith(("_high", "_low"))]
COUNTS = ["steps", "to_full", "to_narrow", "sample", "system", "joint", "short_mux", "short_root", "unknown_mux",
          "unknown_root", "off_mux", "off_root", "incomplete", "abort", "register", "unexpected", "commands",
          "outputs", "sweep_points", "sweep_short", "sweep_unknown", "sweep_incomplete", "checked", "elsewhere",
          "enables", "gates", "start_points", "start_failed", "jumps_narrow", "jumps_full"]


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


def report(args):
    failed = False
    layout = open(args.layout_log).read() if Path(args.layout_log).exists() else ""
    for line in layout.splitlines():
        if line.startswith("parasitics:"):
            print(line)
    if "parasitics:" not in layout:
        print(f"{args.layout_log}: no parasitics line")
        failed = True

    runs = {}
    for log in args.logs:
        if not Path(log).exists():
            print(f"{log}: missing")
            failed = True
            continue
        text = open(log).read()
        figures = {}
        for key, pattern in FIGURES.items():
            match = re.search(rf"^{pattern}", text, re.M)
            figures[key] = match.group(1) if match else None
        absent = [key for key, value in figures.items() if value is None and not (args.start_only and key in SWEEP_ONLY)]
        if absent:
            print(f"{log}: no {', '.join(absent)}")
            failed = True
            continue
        if figures["status"] != "0":
            print(f"{log}: exit status {figures['status']}")
        if figures["verdict"] != "PASS" or figures["status"] != "0":
            failed = True
        run = runs.setdefault((figures["corner"], figures["value"]),
                              {"lanes": set(), "passed": 0, "points": [], "calibrations": [], "violations": [],
                               "starts": [],
                               "window": (float(figures["gate_setup"] or 0.0), float(figures["gate_hold"] or 0.0))})
        run["lanes"].add(int(figures["lane"]))
        points = []
        for match in POINT.finditer(text):
            index, kind, aimed, gap, start, end, clear, enable, opened, overlap, aim, stage, narrow, full = match.groups()
            points.append({"index": int(index), "kind": kind, "aimed": float(aimed), "gap": float(gap),
                           "from": float(start), "to": float(end), "clear": clear and float(clear),
                           "enable": enable and float(enable), "open": opened, "overlap": float(overlap),
                           "aim": aim, "stage": stage and float(stage), "jumps": (int(narrow), int(full)),
                           "violations": []})
        windows = DATA_WINDOW.findall(text)
        if any(point["aim"] == "select" for point in points) and len(windows) != 1:
            print(f"{log}: {len(windows)} data windows for a sweep aimed by the select")
            failed = True
        if windows:
            run.setdefault("data_windows", set()).add(tuple(float(figure) for figure in windows[0]))
        starts = [dict(zip(START_KEYS, (None if value is None else float(value) for value in match.groups())))
                  for match in START.finditer(text)]
        if len(starts) != int(figures["start_points"]) or not starts:
            print(f"{log}: {len(starts)} narrow start points read of {figures['start_points']}")
            failed = True
        for point in starts:
            point["lane"] = int(figures["lane"])
        run["starts"] += starts
        if len(points) != int(figures["sweep_points"]):
            print(f"{log}: {len(points)} sweep points read of {figures['sweep_points']}")
            failed = True
        for match in CALIBRATION.finditer(text):
            kind, clock, clear, overlap, select, select_overlap = match.groups()
            run["calibrations"].append((kind, float(clock), clear and float(clear),
                                        float(overlap or select_overlap) if overlap or select_overlap else None,
                                        select and float(select)))
        violations = VIOLATION.findall(text)
        if len(violations) != int(figures["checked"]):
            print(f"{log}: {len(violations)} timing check violations read of {figures['checked']}")
            failed = True
        for moment, check, instance, short in violations:
            moment = float(moment)
            inside = [point for point in points if point["from"] <= moment <= point["to"]]
            for point in inside:
                point["violations"].append(instance)
            swept = float(figures["sweep_from"]) <= moment <= float(figures["sweep_to"])
            run["violations"].append((moment, check, instance, float(short), swept, figures["lane"]))
        run["points"] += points
        run["passed"] += figures["verdict"] == "PASS" and figures["status"] == "0"
        for key in NARROWEST:
            run[key] = min(run.get(key, 1.0e9), float(figures[key]))
        run["longest"] = max(run.get("longest", 0.0), float(figures["longest"]))
        for key in COUNTS:
            run[key] = run.get(key, 0) + int(figures[key])

    order = [(corner, value) for corner in args.corners for value in args.values]
    for corner, value in order:
        run = runs.get((corner, value))
        lanes = 0 if run is None else len(run["lanes"])
        if lanes != args.lanes:
            print(f"corner {corner}, {value} delays: {lanes} of {args.lanes} lanes")
            failed = True
    present = [key for key in order if key in runs]

    print("narrowest pulse in ns, at the rate mux output and at the root of the sample clock tree")
    rows = []
    for corner, value in present:
        run = runs[(corner, value)]
        rows.append((corner, value, str(len(run["lanes"])), f"{run['mux_high']:.4f}", f"{run['mux_low']:.4f}",
                     f"{run['root_high']:.4f}", f"{run['root_low']:.4f}", str(run["to_full"] + run["to_narrow"]),
                     str(run["sample"] + run["system"] + run["joint"]), f"{run['longest']:.1f}"))
    table(("corner", "delays", "lanes", "mux high", "mux low", "root high", "root low", "switches", "resets",
           "longest switch"), rows)

    print("narrowest pulse in ns while a rate is settled")
    rows = []
    for corner, value in present:
        run = runs[(corner, value)]
        for rate in ("full", "narrow"):
            rows.append((corner, value, rate, f"{run[rate + '_mux_high']:.4f}", f"{run[rate + '_mux_low']:.4f}",
                         f"{run[rate + '_root_high']:.4f}", f"{run[rate + '_root_low']:.4f}"))
    table(("corner", "delays", "rate", "mux high", "mux low", "root high", "root low"), rows)

    print("failures")
    rows = []
    for corner, value in present:
        run = runs[(corner, value)]
        counts = (run["short_mux"], run["short_root"], run["unknown_mux"] + run["unknown_root"] + run["outputs"],
                  run["incomplete"] + run["off_mux"] + run["off_root"], run["abort"],
                  run["register"] + run["unexpected"], run["commands"], run["enables"], run["gates"])
        if any(counts) or run["passed"] != len(run["lanes"]):
            failed = True
        rows.append((corner, value, *(str(count) for count in counts),
                     "PASS" if not any(counts) and run["passed"] == len(run["lanes"]) else "FAIL"))
    table(("corner", "delays", "mux under 4.0", "root under 4.0", "unknown", "not complete", "no ABORT",
           "wrong words", "commands stuck", "enables together", "gates together", "result"), rows)

    print("pair 10 to 01 at one edge in the whole run, narrow-rate / full-rate side, counted and not failed: "
          + ", ".join(f"{corner} {value} {runs[(corner, value)]['jumps_narrow']} / {runs[(corner, value)]['jumps_full']}"
                      for corner, value in present))

    if any(run["violations"] for run in runs.values()):
        failed = True
    print("timing check violations at the clock gates' latches, outside the reset sweep and in it")
    rows = []
    for corner, value in present:
        run = runs[(corner, value)]
        for latch in sorted({violation[2] for violation in run["violations"]}):
            outside = sum(1 for violation in run["violations"] if violation[2] == latch and not violation[4])
            inside = sum(1 for violation in run["violations"] if violation[2] == latch and violation[4])
            rows.append((corner, value, latch, str(outside), str(inside)))
        if not run["violations"]:
            rows.append((corner, value, "none", "0", "0"))
    table(("corner", "delays", "latch", "outside", "in the sweep"), rows)
    for corner, value in present:
        for moment, check, instance, short, swept, lane in runs[(corner, value)]["violations"][:3]:
            print(f"{corner} {value} lane {lane}: {check} at {instance}, {moment:.4f} ns, short by {short:.4f} ns")
    print("violations at other cells, from the SRAM models' own limits and not judged: "
          + ", ".join(f"{corner} {value} {runs[(corner, value)]['elsewhere']}" for corner, value in present))

    start_failed, start_runs = start_report(args, runs, present)
    print(f"narrow start case failures in {start_runs} of {len(order)} runs")
    print("NARROW START CASE " + ("FAIL" if start_failed else "PASS"))
    if args.start_only:
        print("RATE MUX SWITCH " + ("FAIL" if failed or start_failed else "PASS"))
        return 1 if failed or start_failed else 0

    sweep_failed, swept_latches = sweep_report(args, runs, present)
    for latch, count in swept_latches.items():
        print(f"reset sweep violations at {latch} in {count} of {len(order)} runs")
    print("RESET SWEEP " + ("FAIL" if sweep_failed else "PASS"))
    failed = failed or sweep_failed
    print("RATE MUX SWITCH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def start_report(args, runs, present):
    # the joint reset at the start of narrow rate, times in ns from the narrow-rate second stage's edge. the pair of
    # narrow-rate stages can go from 10 to 01 at that edge, and the stages leave a pulse at the full-rate first
    # stage's D where the first one's fall reaches it before the second one's rise. the select must reach it before
    # the pulse ends
    failed = len(present) != len(args.corners) * len(args.values)
    failing_runs = 0
    print("narrow start case, times in ns from the clock edge of the narrow-rate second stage")
    rows = []
    for corner, value in present:
        points = runs[(corner, value)]["starts"]
        took = [point for point in points if point["second_rose"] is not None and point["second_rose"] < FS2_HALF]
        left = [point for point in took if point["stages_from"] < point["stages_to"]]
        opened = [point for point in left if point["select"] < point["stages_to"]]
        inside = [point for point in took if point["data_rose"] is not None and point["data_rose"] < point["stages_to"]]
        early = [point for point in points if point["sampled_rose"] is not None and point["second_fell"] is not None
                 and point["sampled_rose"] < point["second_fell"]]
        bad = runs[(corner, value)]["start_failed"]
        lag = [point["select"] - point["stages_to"] for point in took]
        covered = sorted(int(point["point"]) for point in points) == list(range(START_POINTS))
        result = covered and not bad and len(runs[(corner, value)]["lanes"]) == args.lanes
        failing_runs += bool(bad)
        failed = failed or not result
        jumps = [int(sum(point[key] for point in points)) for key in ("jumps_narrow", "jumps_full")]
        rows.append((corner, value, str(len(points)), str(len(took)), f"{jumps[0]} / {jumps[1]}", str(len(left)),
                     f"{max(point['stages_to'] - point['stages_from'] for point in took):.4f}" if took else "-",
                     f"{min(lag):.4f} to {max(lag):.4f}" if lag else "-", str(len(opened)), str(len(inside)),
                     str(len(early)), *(str(int(sum(point[key] for point in points))) for key in ("enables", "gates", "short")),
                     f"{min(point['mux_high'] for point in points):.4f}" if points else "-",
                     f"{min(point['mux_low'] for point in points):.4f}" if points else "-",
                     "PASS" if result else "FAIL"))
    table(("corner", "delays", "points", "second took the 1", "pair 10 to 01", "pulse left", "widest pulse",
           "select after the pulse",
           "select in time", "data rose in it", "full side early", "enables together", "gates together",
           "under 4.0", "mux high", "mux low", "result"), rows)
    for corner, value in present:
        for point in runs[(corner, value)]["starts"]:
            if point["enables"] or point["gates"] or point["short"]:
                print(f"{corner} {value} point {point['point']:.0f}: enables together {point['enables']:.0f}, "
                      f"gates together {point['gates']:.0f}, pulses under 4.0 ns {point['short']:.0f}, from "
                      f"{point['from']:.4f} to {point['to']:.4f} ns, narrowest at the mux output high "
                      f"{point['mux_high']:.4f} ns and low {point['mux_low']:.4f} ns, at the tree root high "
                      f"{point['root_high']:.4f} ns and low {point['root_low']:.4f} ns")
    return failed, failing_runs


def sweep_report(args, runs, present):
    # the fall of the narrow-rate enable against the latch's window, or, where no enable flop clears, the select's
    # fall at the narrow-rate stages' D against their windows, at every corner and delay value
    failed = len(present) != len(args.corners) * len(args.values)
    swept_latches = {}
    print("joint reset sweep, offsets in ns from the clock edge at the latch, or at the narrow-rate stages where the "
          "select is aimed")
    rows = []
    selected = []
    for corner, value in present:
        run = runs[(corner, value)]
        points = run["points"]
        joint = [point for point in points if point["kind"] == "joint"]
        aimed = [point["aimed"] for point in joint]
        aims = {point["aim"] for point in points}
        windows = {figures[:4] for figures in run.get("data_windows", set())}
        if "select" in aims:
            if aims != {"select"} or len(windows) != 1:
                print(f"corner {corner}, {value} delays: {len(windows)} data windows, aims {', '.join(sorted(aims))}")
                failed = True
                windows = windows or {(0.0, 0.0, 0.0, 0.0)}
            first_from, first_to, second_from, second_to = sorted(windows)[0]
            start, end = min(first_from, second_from), max(first_to, second_to)
            inside_first = [point for point in joint if first_from <= point["aimed"] <= first_to]
            inside_second = [point for point in joint if second_from <= point["aimed"] <= second_to]
            enough = min(len(inside_first), len(inside_second)) >= args.lanes
            inside = [point for point in joint if point in inside_first or point in inside_second]
            fell = [point for point in points if point["clear"] is not None and first_from <= point["clear"] <= first_to]
            taken = [point for point in points if point["stage"] is not None and point["stage"] < FS2_HALF]
            later = [point for point in points if point["stage"] is not None and point["stage"] >= FS2_HALF]
            selected.append((corner, value, f"{first_from:.4f} to {first_to:.4f}", f"{second_from:.4f} to {second_to:.4f}",
                             str(len(inside_first)), str(len(inside_second)), str(len(fell)), str(len(taken)),
                             str(len(later))))
        else:
            setup, hold = run["window"]
            start, end = -setup, hold
            fell = [point for point in points if point["enable"] is not None and start <= point["enable"] <= end]
            enough = True
            inside = [point for point in joint if start <= point["aimed"] <= end]
        closed = [point for point in points if point["open"] != "1"]
        violated = [point for point in points if point["violations"]]
        crossed = bool(aimed) and min(aimed) < start and max(aimed) > end and len(inside) >= args.lanes and enough
        counts = (run["sweep_short"], run["sweep_unknown"], run["sweep_incomplete"], len(closed))
        result = crossed and not violated and not any(counts) and len(run["lanes"]) == args.lanes
        failed = failed or not result
        for latch in {latch for point in violated for latch in point["violations"]}:
            swept_latches[latch] = swept_latches.get(latch, 0) + 1
        jumps = [sum(point["jumps"][side] for point in points) for side in (0, 1)]
        rows.append((corner, value, "/".join(sorted(aims)) or "-", f"{start:.4f} to {end:.4f}", str(len(points)),
                     str(len(inside)), "yes" if crossed else "no", str(len(fell)), str(len(violated)),
                     *(str(count) for count in counts), f"{jumps[0]} / {jumps[1]}", "PASS" if result else "FAIL"))
    table(("corner", "delays", "aim", "window", "points", "joint aimed inside", "crossed", "fell inside", "violated",
           "under 4.0", "unknown", "not complete", "gate closed", "pair 10 to 01", "result"), rows)
    if selected:
        print("reset sweep by the select: windows of the narrow-rate stages for a falling D, as offsets of the "
              "select's fall at the first stage's D, the joint resets aimed into each, the falls at that D inside "
              "the first stage's window, and the edge at which the first stage took the 0")
        table(("corner", "delays", "first stage", "second stage", "joint inside first", "joint inside second",
               "data fell inside", "took 0 at the edge", "took 0 later"), selected)

    print("reset sweep by kind: ports to the clear, largest overlap inside the block, and the failing offsets")
    rows = []
    for corner, value in present:
        run = runs[(corner, value)]
        for kind in KINDS:
            measured = [calibration for calibration in run["calibrations"] if calibration[0] == kind]
            clears = sorted({calibration[2] for calibration in measured if calibration[2] is not None})
            selects = sorted({calibration[4] for calibration in measured if calibration[4] is not None})
            overlaps = [calibration[3] for calibration in measured if calibration[3] is not None]
            points = [point for point in run["points"] if point["kind"] == kind]
            violated = [point for point in points if point["violations"]]
            offsets = [point["enable"] if point["enable"] is not None else point["aimed"] for point in violated]
            span = f"{min(offsets):.4f} to {max(offsets):.4f}" if offsets else "none"
            rows.append((corner, value, kind, f"{clears[0]:.4f}" if clears else
                         f"select {selects[0]:.4f}" if selects else "no clear",
                         f"{max(overlaps):.4f}" if overlaps and kind != "joint" else "-", str(len(points)),
                         str(sum(1 for point in points if point["clear"] is not None)), str(len(violated)), span))
    table(("corner", "delays", "kind", "port to clear", "overlap at no gap", "points", "cleared", "violated",
           "failing enable offsets"), rows)
    return failed, swept_latches


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sdf")
    command.add_argument("--drop-cell", nargs="+", required=True)
    command.add_argument("--expect-dropped", type=int, required=True)
    command.add_argument("--sdf", nargs="+", required=True)
    command.add_argument("--output", nargs="+", required=True)
    command.add_argument("--checks-at", nargs="+", required=True)
    command.add_argument("--latch", required=True)
    command.add_argument("--window-output", nargs="+", required=True)
    command.add_argument("--start-registers", nargs=4, required=True)
    command = commands.add_parser("report")
    command.add_argument("--layout-log", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--values", nargs="+", required=True)
    command.add_argument("--lanes", type=int, required=True)
    command.add_argument("--start-only", action="store_true")
    command.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "sdf":
        if len(args.sdf) != len(args.output) or len(args.sdf) != len(args.window_output):
            raise SystemExit("one output and one window file for each SDF file")
        sdf(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def sdf(args):
    # the slices simulate as their RTL, so the delays of the slice views have nowhere to go
    for source, target in zip(args.sdf, args.output):
        text = open(source).read().rstrip()
        if not text.endswith(")"):
            raise SystemExit(f"{source}: file ends early")
        blocks = re.split(r"\n (?=\(CELL\b)", text[:-1].rstrip())
        header, blocks = blocks[0], blocks[1:]
        kept = [header]
        dropped = 0
        for block in blocks:
            cell = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', block)
            if cell is None:
                raise SystemExit(f"{source}: a cell without CELLTYPE")
            if cell.group(1) in args.drop_cell:
                dropped += 1
            else:
                kept.append(block)
        if dropped != args.expect_dropped:
            raise SystemExit(f"{source}: {dropped} cells of {', '.join(args.drop_cell)}, {args.expect_dropped} expected")
        open(target, "w").write("\n ".join(kept) + "\n)\n")
        print(f"{target}: {len(kept) - 1} cells kept, {dropped} left out")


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
    "verdict": r"RATE MUX SWITCH (PASS|FAIL)",
    "status": r"exit status: (\d+)",
}

NARROWEST = [key for key in FIGURES if key.endswith(("_high", "_low"))]
COUNTS = ["steps", "to_full", "to_narrow", "sample", "system", "joint", "short_mux", "short_root", "unknown_mux",
          "unknown_root", "off_mux", "off_root", "incomplete", "abort", "register", "unexpected", "commands",
          "outputs"]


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
        absent = [key for key, value in figures.items() if value is None]
        if absent:
            print(f"{log}: no {', '.join(absent)}")
            failed = True
            continue
        if figures["status"] != "0":
            print(f"{log}: exit status {figures['status']}")
        if figures["verdict"] != "PASS" or figures["status"] != "0":
            failed = True
        run = runs.setdefault((figures["corner"], figures["value"]), {"lanes": set(), "passed": 0})
        run["lanes"].add(int(figures["lane"]))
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
                  run["register"] + run["unexpected"], run["commands"])
        if any(counts) or run["passed"] != len(run["lanes"]):
            failed = True
        rows.append((corner, value, *(str(count) for count in counts),
                     "PASS" if not any(counts) and run["passed"] == len(run["lanes"]) else "FAIL"))
    table(("corner", "delays", "mux under 4.0", "root under 4.0", "unknown", "not complete", "no ABORT",
           "wrong words", "commands stuck", "result"), rows)

    print("RATE MUX SWITCH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sdf")
    command.add_argument("--drop-cell", nargs="+", required=True)
    command.add_argument("--expect-dropped", type=int, required=True)
    command.add_argument("--sdf", nargs="+", required=True)
    command.add_argument("--output", nargs="+", required=True)
    command = commands.add_parser("report")
    command.add_argument("--layout-log", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--values", nargs="+", required=True)
    command.add_argument("--lanes", type=int, required=True)
    command.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "sdf":
        if len(args.sdf) != len(args.output):
            raise SystemExit("one output for each SDF file")
        sdf(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# instances kept from the top: the rate mux, the sample scan mux, the reset synchronizers in front
# of the mux and the receiver's copy of RATE, with every gate between them
SEEDS = ("u_rate_mux.*", "u_smp_scan_mux.*", "u_fs2_rst_sync.*", "u_rate_rst_sync.*", "u_cfg_transfer.copy_rate*")
COPY = "u_cfg_transfer.copy_rate*"

INPUTS = ("clk_fs", "clk_fs2", "clk_scan", "scan_mode", "scan_en", "rst_smp_n", "rst_sys_n")

# pins of the copy where the cut stops, each driven by the testbench under a port name
COPY_PINS = {"D": "rate_next", "SCD": "rate_scan_in"}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*|\d+'b[01]|\w+\[\d+\]", name):
        return name
    return f"\\{name} "


def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match and cell is None:
            cell = {"inputs": set(), "outputs": set(), "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].add(pin)
                elif match.group(1) == "output":
                    cell["outputs"].add(pin)
            if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                cell["sequential"] = True
        depth += line.count("{") - line.count("}")
        if cell is not None and depth <= cell_depth:
            cell = None
            pin = None
    return cells


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for match in STATEMENT.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins + ",")}
        instances[plain(name)] = {"cell": kind, "name": name.strip(), "pins": connections}
    assigned = set(plain(name) for name in re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=", body, re.M))
    return instances, assigned


def cut(args):
    cells = read_liberty(args.liberty)
    instances, assigned = read_netlist(args.netlist)

    drivers = {}
    for name, instance in instances.items():
        library = cells.get(instance["cell"])
        if library is None:
            continue
        for pin, net in instance["pins"].items():
            if pin in library["outputs"] and net:
                drivers[net] = (name, pin)

    keep = {name for name in instances if any(glob(seed, name) for seed in SEEDS)}
    missing = [seed for seed in SEEDS if not any(glob(seed, name) for name in keep)]
    if missing:
        raise SystemExit(f"no instance matches {', '.join(missing)}")

    # every gate in front of a kept pin, back to a port or a kept register
    renamed = {}
    boundary = set()
    queue = sorted(keep)
    while queue:
        name = queue.pop()
        instance = instances[name]
        library = cells.get(instance["cell"])
        if library is None:
            raise SystemExit(f"{name}: cell {instance['cell']} is not in the Liberty file")
        for pin in library["inputs"]:
            net = instance["pins"].get(pin, "")
            if not net or re.fullmatch(r"\d+'b[01]", net):
                continue
            if glob(COPY, name) and pin in COPY_PINS:
                renamed[net] = COPY_PINS[pin]
                continue
            if net in INPUTS:
                continue
            if net in assigned:
                raise SystemExit(f"{name}/{pin}: net {net} is driven by an assign, which the cut does not follow")
            if net not in drivers:
                raise SystemExit(f"{name}/{pin}: net {net} has no driver in the netlist")
            source, _ = drivers[net]
            if source in keep:
                continue
            if cells[instances[source]["cell"]]["sequential"]:
                boundary.add(f"{name}/{pin} from {source}")
                continue
            keep.add(source)
            queue.append(source)
    if boundary:
        raise SystemExit("the cut reaches registers outside it:\n  " + "\n  ".join(sorted(boundary)))

    def net_of(pattern, pin):
        found = [instances[name]["pins"][pin] for name in keep if glob(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"{pattern}/{pin} names {len(found)} pins")
        return found[0]

    outputs = {
        "rate_clock": net_of("u_smp_scan_mux.*", "A0"),
        "sample_clock": net_of("u_smp_scan_mux.*", "X"),
        "select": net_of(COPY, "Q"),
        "fs_enable": net_of("u_rate_mux.u_gate_fs.*", "GATE"),
        "fs2_enable": net_of("u_rate_mux.u_gate_fs2.*", "GATE"),
    }

    # netlist of the cut, names as in the top so that its delays apply unchanged
    nets = set()
    lines = []
    for name in sorted(keep):
        instance = instances[name]
        pins = []
        for pin, net in sorted(instance["pins"].items()):
            net = renamed.get(net, net)
            if net and not re.fullmatch(r"\d+'b[01]", net) and net not in INPUTS and net not in COPY_PINS.values():
                nets.add(net)
            pins.append(f".{pin}({verilog_name(net)})")
        lines.append(f" {instance['cell']} {instance['name']} ({', '.join(pins)});")
    ports = list(INPUTS) + list(COPY_PINS.values()) + list(outputs)
    with open(args.output, "w") as file:
        file.write(f"// cut from {args.netlist} by {Path(__file__).name}\n")
        file.write(f"module rate_mux_cut ({', '.join(ports)});\n")
        for port in list(INPUTS) + list(COPY_PINS.values()):
            file.write(f" input {port};\n")
        for port in outputs:
            file.write(f" output {port};\n")
        for net in sorted(nets):
            file.write(f" wire {verilog_name(net)};\n")
        file.write("\n".join(lines) + "\n")
        for port, net in outputs.items():
            file.write(f" assign {port} = {verilog_name(net)};\n")
        file.write("endmodule\n")

    # delays of the kept cells and of the wires between them
    kept_names = {plain(instances[name]["name"]) for name in keep}
    for sdf, target in zip(args.sdf, args.sdf_output):
        text = open(sdf).read().rstrip()
        if not text.endswith(")"):
            raise SystemExit(f"{sdf}: file ends early")
        blocks = re.split(r"\n (?=\(CELL\b)", text[:-1].rstrip())
        header, blocks = blocks[0], blocks[1:]
        header = header.replace('(DESIGN "rxbb")', '(DESIGN "rate_mux_cut")')
        written = [header]
        cells_written = 0
        for block in blocks:
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip()
            if instance == "":
                rows = []
                for line in block.split("\n"):
                    row = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", line)
                    if row and not all(endpoint_kept(point, kept_names) for point in row.groups()):
                        continue
                    rows.append(line)
                written.append("\n".join(rows).replace('(CELLTYPE "rxbb")', '(CELLTYPE "rate_mux_cut")'))
            elif sdf_plain(instance) in kept_names:
                written.append(block)
                cells_written += 1
        timed = [name for name in keep if cells[instances[name]["cell"]]["inputs"]]
        if cells_written != len(timed):
            raise SystemExit(f"{sdf}: delays for {cells_written} of {len(timed)} cells")
        open(target, "w").write("\n ".join(written) + "\n)\n")

    print(f"cut: {len(keep)} cells, {len(nets)} nets, ports {' '.join(ports)}")


def sdf_plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def endpoint_kept(point, kept_names):
    point = sdf_plain(point)
    if "/" not in point:
        return point in INPUTS
    return point.rsplit("/", 1)[0] in kept_names


FIGURES = {
    "corner": r"corner: (\S+)",
    "switches": r"switches: (\d+)",
    "resets": r"resets: (\d+)",
    "longest": r"longest switch: ([\d.]+) ns",
    "high": r"rate mux narrowest high: ([\d.]+) ns",
    "low": r"rate mux narrowest low: ([\d.]+) ns",
    "scan_high": r"scan mux narrowest high: ([\d.]+) ns",
    "scan_low": r"scan mux narrowest low: ([\d.]+) ns",
    "short": r"rate mux pulses under [\d.]+ ns: (\d+)",
    "scan_short": r"scan mux pulses under [\d.]+ ns: (\d+)",
    "unknown": r"unknown levels: (\d+)",
    "incomplete": r"switches not complete: (\d+)",
    "verdict": r"RATE MUX SWITCH (PASS|FAIL)",
    "status": r"exit status: (\d+)",
}


def report(args):
    failed = False
    layout = open(args.layout_log).read() if Path(args.layout_log).exists() else ""
    for line in layout.splitlines():
        if line.startswith(("parasitics:", "sample clock net", "what-if")):
            print(line)
    if "parasitics:" not in layout:
        print(f"{args.layout_log}: no parasitics line")
        failed = True

    corners = {}
    for log in args.logs:
        text = open(log).read() if Path(log).exists() else ""
        figures = {}
        for key, pattern in FIGURES.items():
            match = re.search(rf"^{pattern}\b", text, re.M)
            figures[key] = match.group(1) if match else None
        absent = [key for key, value in figures.items() if value is None]
        if absent:
            print(f"{log}: no {', '.join(absent)}")
            failed = True
            continue
        if figures["verdict"] != "PASS" or figures["status"] != "0":
            failed = True
        corner = corners.setdefault(figures["corner"], {"logs": 0, "verdicts": set()})
        corner["logs"] += 1
        corner["verdicts"].add(figures["verdict"] if figures["status"] == "0" else "CRASH")
        for key in ("high", "low", "scan_high", "scan_low"):
            corner[key] = min(corner.get(key, 1.0e9), float(figures[key]))
        corner["longest"] = max(corner.get("longest", 0.0), float(figures["longest"]))
        for key in ("switches", "resets", "short", "scan_short", "unknown", "incomplete"):
            corner[key] = corner.get(key, 0) + int(figures[key])

    header = ("corner", "high", "low", "scan high", "scan low", "under 4.0", "not complete", "switches", "resets",
              "longest switch", "result")
    rows = []
    for name in ("slow", "typ", "fast"):
        corner = corners.get(name)
        if corner is None or corner["logs"] != args.values:
            print(f"corner {name}: {0 if corner is None else corner['logs']} of {args.values} runs")
            failed = True
            continue
        verdict = "PASS" if corner["verdicts"] == {"PASS"} else "FAIL"
        rows.append((name, f"{corner['high']:.4f}", f"{corner['low']:.4f}", f"{corner['scan_high']:.4f}",
                     f"{corner['scan_low']:.4f}", str(corner["short"]), str(corner["incomplete"]),
                     str(corner["switches"]), str(corner["resets"]), f"{corner['longest']:.1f}", verdict))
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print("pulse widths in ns at the rate mux output, and after the scan mux (reported, not judged)")
    print("RATE MUX SWITCH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--liberty", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--sdf", nargs="+", required=True)
    command.add_argument("--sdf-output", nargs="+", required=True)
    command = commands.add_parser("report")
    command.add_argument("--layout-log", required=True)
    command.add_argument("--values", type=int, default=2)
    command.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "report":
        return report(args)
    if args.command == "cut":
        if len(args.sdf) != len(args.sdf_output):
            raise SystemExit("one output for each SDF file")
        cut(args)


if __name__ == "__main__":
    sys.exit(main())

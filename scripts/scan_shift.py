#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
AND2 = re.compile(r"sg13g2_and2_\d+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(bin(int(digit, 16))[2:].zfill(width) if digit not in "xXzZ" else digit * width
                       for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits.zfill(size)[-size:]
    return [f"<{bit}>" for bit in bits]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def statement(self):
        words = []
        depth = 0
        while True:
            token = self.take()
            if token == ";" and depth == 0:
                return words
            depth += {"(": 1, ")": -1}.get(token, 0)
            words.append(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.statement()
            while True:
                if self.peek() == "endmodule":
                    self.take()
                    break
                self.item(module, self.statement())
            found[module.name] = module
        return found

    def item(self, module, words):
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                if span:
                    module.widths[name] = span
                if kind != "wire":
                    module.ports[name] = kind
        elif kind == "assign":
            equals = words.index("=")
            left = self.expression(module, words[1:equals])
            right = self.expression(module, words[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.aliases.setdefault(source, []).append(target)
        else:
            cell = words[0]
            rest = words[1:]
            if rest[0] == "#":
                depth = 0
                for index, word in enumerate(rest[1:], 1):
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            name = rest[0]
            pins = {}
            index = 2
            while index < len(rest) - 1:
                if rest[index] == ",":
                    index += 1
                    continue
                if rest[index] != ".":
                    raise NetlistError(f"{self.path}: {module.name}/{name} has connections by order")
                pin = rest[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    word = rest[end]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(module, rest[start:end])
                index = end + 1
            module.instances[name] = (cell, pins)

    def expression(self, module, words):
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self.expression(module, part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(word, 0)
                part.append(word)
            return bits + self.expression(module, part)
        if "'" in words[0]:
            return constant_bits(words[0])
        name = words[0]
        if len(words) == 1:
            return module.bits(name)
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"{self.path}: cannot read the connection {' '.join(words)} in {module.name}")


class Design:
    def __init__(self, modules, held_high=()):
        self.modules = modules
        self.held_high = set(held_high)
        for module in modules.values():
            for name, (cell, pins) in module.instances.items():
                if cell in modules:
                    child = modules[cell]
                    expanded = {}
                    for pin, bits in pins.items():
                        if not bits:
                            continue
                        if pin.startswith("\\"):
                            expanded[pin[1:]] = bits[0]
                            continue
                        port_bits = child.bits(pin)
                        if len(port_bits) != len(bits):
                            raise NetlistError(f"{module.name}/{name}: {pin} has {len(bits)} bits, "
                                               f"{cell} gives it {len(port_bits)}")
                        expanded.update(zip(port_bits, bits))
                    module.instances[name] = (cell, expanded)
                    pins = expanded
                else:
                    # macros and cells keep their buses, bit by bit
                    expanded = {}
                    for pin, bits in pins.items():
                        if len(bits) == 1:
                            expanded[pin] = bits[0]
                        else:
                            expanded.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
                    module.instances[name] = (cell, expanded)
                    pins = expanded
                for pin, bit in pins.items():
                    module.loads.setdefault(bit, []).append((name, pin))
        self.traced = {}

    # the next scan flop, block scan input or scan output after a net, through buffers, inverters
    # and lockup latches
    def stops(self, module, net, inverted, seen):
        if net in seen or net.startswith("<"):
            return []
        seen.add(net)
        found = []
        port = net.split("[")[0]
        if module.ports.get(port) == "output" and port.startswith("scan_out"):
            found.append(("port", net, inverted))
        for alias in module.aliases.get(net, []):
            found += self.stops(module, alias, inverted, seen)
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if cell in self.modules:
                if pin.startswith("scan_in"):
                    found.append(("block", (name, pin), inverted))
            elif pin == "SCD" and "SCE" in pins:
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A":
                found += self.stops(module, pins.get("X", "<0>"), inverted, seen)
            elif INVERTER.match(cell) and pin == "A":
                found += self.stops(module, pins.get("Y", "<0>"), not inverted, seen)
            elif AND2.match(cell) and pin == "A" and self.is_held_high(module, pins.get("B")):
                found += self.stops(module, pins.get("X", "<0>"), inverted, seen)
            elif LATCH.match(cell) and pin == "D":
                if "Q" in pins:
                    found += self.stops(module, pins["Q"], inverted, seen)
                if "Q_N" in pins:
                    found += self.stops(module, pins["Q_N"], not inverted, seen)
        return found

    # a net driven, through buffers and pairs of inverters, by an input port that the shift holds at
    # 1, such as the scan_mode gate at the end of each top-level chain
    def is_held_high(self, module, net):
        drivers = {}
        for cell, pins in module.instances.values():
            if BUFFER.match(cell) and "X" in pins and "A" in pins:
                drivers[pins["X"]] = (pins["A"], False)
            elif INVERTER.match(cell) and "Y" in pins and "A" in pins:
                drivers[pins["Y"]] = (pins["A"], True)
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            names = [net] + module.aliases.get(net, [])
            if not inverted and any(module.ports.get(name.split("[")[0]) == "input" and name in self.held_high
                                    for name in names):
                return True
            driver = next((drivers[name] for name in names if name in drivers), None)
            if driver is None:
                return False
            net = driver[0]
            inverted ^= driver[1]
        return False

    def trace(self, module, start):
        key = (module.name, start)
        if key in self.traced:
            return self.traced[key]
        outputs = [(start, False)]
        length = 0
        visited = set()
        while True:
            seen = set()
            stops = [stop for net, inverted in outputs for stop in self.stops(module, net, inverted, seen)]
            if len(stops) != 1:
                where = f"{module.name}: the chain from {start}, after {length} flops,"
                if not stops:
                    raise NetlistError(f"{where} reaches no scan flop or scan output")
                raise NetlistError(f"{where} branches into {', '.join(str(stop[1]) for stop in stops)}")
            kind, stop, inverted = stops[0]
            if kind == "port":
                self.traced[key] = (stop, length, inverted)
                return self.traced[key]
            if stop in visited:
                raise NetlistError(f"{module.name}: the chain from {start} loops at {stop}")
            visited.add(stop)
            if kind == "flop":
                length += 1
                pins = module.instances[stop][1]
                outputs = [(pins[pin], inverted ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
            else:
                name, pin = stop
                cell, pins = module.instances[name]
                exit_bit, inner, flipped = self.trace(self.modules[cell], pin)
                length += inner
                if exit_bit not in pins:
                    raise NetlistError(f"{module.name}/{name}: {exit_bit} is not connected")
                outputs = [(pins[exit_bit], inverted ^ flipped)]

    def scan_flops(self, module):
        count = 0
        for cell, pins in module.instances.values():
            if cell in self.modules:
                count += self.scan_flops(self.modules[cell])
            elif "SCD" in pins and "SCE" in pins:
                count += 1
        return count


# a walking one and alternating bits, each the chain's length, then a signature that tells the chains apart
def patterns(length, chain):
    walking = "1" + "0" * length
    alternating = ("10" * (length // 2 + 1))[:length + 1]
    signature = format(chain + 1, "04b") * 4
    return "0" * length + walking + alternating + "1" * length + signature + "0" * length


def write_chains(path, top, chains, clock, settings):
    size = max(len(stream) for _, stream in chains)
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in chains)}}};",
             f"localparam int SIZE [CHAINS] = '{{{', '.join(str(len(stream)) for _, stream in chains)}}};",
             f"localparam bit [0:{size - 1}] STREAM [CHAINS] = '{{"]
    lines += [f"    {size}'b{stream.ljust(size, '0')}{',' if index < len(chains) - 1 else ''}"
              for index, (_, stream) in enumerate(chains)]
    lines += ["};", "", "logic shift_clock;", "logic [CHAINS-1:0] scan_in;", "wire [CHAINS-1:0] scan_out;", "",
              f"{top.name} dut ("]
    connections = []
    held_low = "'0"
    for name, kind in top.ports.items():
        if name == clock:
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif kind == "input":
            connections.append(f".{name}({settings.get(name, held_low)})")
        else:
            connections.append(f".{name}()")
    lines += [f"    {connection}{',' if index < len(connections) - 1 else ''}"
              for index, connection in enumerate(connections)]
    lines += [");"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a stitched netlist, through the chains of the blocks that the "
                    "other netlists define, and describe them for the shift testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a value through the shift; other inputs are held at 0")
    parser.add_argument("--output", required=True, help="the testbench's chain description to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            with open(path) as handle:
                modules.update(Parser(handle.read(), path).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        held_high = [item.partition("=")[0] for item in arguments.set if item.partition("=")[2] == "1"]
        design = Design(modules, held_high)
        top = modules[arguments.top]

        # chains from scan_in[i] to scan_out[i], holding every scan flop between them
        scan_in = top.bits("scan_in") if top.ports.get("scan_in") == "input" else []
        scan_out = top.bits("scan_out") if top.ports.get("scan_out") == "output" else []
        if len(scan_in) != arguments.chains or len(scan_out) != arguments.chains:
            raise NetlistError(f"{top.name} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
                               f"not {arguments.chains} of each")

        chains = []
        for chain in range(arguments.chains):
            start = f"scan_in[{chain}]" if top.widths.get("scan_in") else "scan_in"
            end, length, inverted = design.trace(top, start)
            if end != (f"scan_out[{chain}]" if top.widths.get("scan_out") else "scan_out"):
                raise NetlistError(f"chain {chain} ends at {end}")
            if inverted:
                raise NetlistError(f"chain {chain} inverts")
            if length == 0:
                raise NetlistError(f"chain {chain} holds no flop")
            print(f"chain {chain}: {start} to {end} through {length} flops")
            chains.append((length, patterns(length, chain)))

        total = design.scan_flops(top)
        chained = sum(length for length, _ in chains)
        print(f"{chained} of {total} scan flops in {arguments.chains} chains")
        if chained != total:
            raise NetlistError(f"{total - chained} scan flops are in no chain")

        settings = {}
        for item in arguments.set:
            port, _, value = item.partition("=")
            if top.ports.get(port) != "input":
                raise NetlistError(f"{port} is no input of {top.name}")
            if value not in ("0", "1"):
                raise NetlistError(f"{port} may be held at 0 or 1, not {value}")
            settings[port] = f"'{value}"
        if top.ports.get(arguments.clock) != "input":
            raise NetlistError(f"{arguments.clock} is no input of {top.name}")
        write_chains(arguments.output, top, chains, arguments.clock, settings)
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

import hashlib
import random
import re
import sys

CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"
WIDTH = 8192
MASK = (1 << WIDTH) - 1


class NetlistError(Exception):
    pass


def located(text, path, offset):
    return f"{path}:{text.count(chr(10), 0, offset) + 1}"


# liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\\[]|\[[^\]\n]*\])+)
  | (?P<bad>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_groups(text, path):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise NetlistError(f"{located(text, path, match.start())}: unexpected {match.group()!r}")
        if kind != "skip":
            value = match.group()
            tokens.append((value[1:-1] if kind == "string" else value, kind, match.start()))
    tokens.append(("", "end", len(text)))

    position = 0

    def fail(message):
        raise NetlistError(f"{located(text, path, tokens[position][2])}: {message}")

    def take(kind=None, value=None):
        nonlocal position
        token = tokens[position]
        if (kind and token[1] != kind) or (value is not None and token[0] != value):
            fail(f"expected {value or kind}, found {token[0]!r}")
        position += 1
        return token[0]

    root = Group("", [])
    stack = [root]
    while True:
        token, kind, _ = tokens[position]
        if kind == "end":
            break
        if token == "}":
            take()
            if len(stack) == 1:
                fail("unbalanced braces")
            stack.pop()
            continue
        if kind not in ("word", "string"):
            fail(f"unexpected {token!r}")
        name = take()
        if tokens[position][0] == ":":
            take()
            value = take()
            if tokens[position][1] not in ("word", "string") and tokens[position][0] not in (";", "}", ""):
                fail(f"unexpected {tokens[position][0]!r} after {name}")
            if tokens[position][0] == ";":
                take()
            stack[-1].attributes[name] = value
            continue
        take("punct", "(")
        arguments = []
        while tokens[position][0] != ")":
            if tokens[position][1] == "end":
                fail("file ends inside parentheses")
            if tokens[position][0] != ",":
                arguments.append(tokens[position][0])
            position += 1
        take("punct", ")")
        if tokens[position][0] == "{":
            take()
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
        elif tokens[position][0] == ";":
            take()
    if len(stack) != 1:
        raise NetlistError(f"{path}: file ends inside group {stack[-1].kind}")
    return root.groups


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


class Function:
    def __init__(self, text):
        self.text = text
        self.variables = []
        self.tokens = []
        position = 0
        stripped = text.strip()
        while position < len(stripped):
            match = FUNCTION_TOKEN.match(stripped, position)
            if not match:
                raise NetlistError(f"can't evaluate function {text!r}")
            self.tokens.append(match.group(1) or match.group(2) or match.group(3))
            position = match.end()
        self.position = 0
        code = self.either()
        if self.position != len(self.tokens):
            raise NetlistError(f"can't evaluate function {text!r}")
        arguments = ", ".join(f"x{index}" for index in range(len(self.variables)))
        self.evaluate = eval(f"lambda M{', ' if arguments else ''}{arguments}: {code}")
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        code = self.both()
        while self.peek() in ("+", "|"):
            self.position += 1
            code = f"({code} | {self.both()})"
        return code

    def both(self):
        code = self.exclusive()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return code
            code = f"({code} & {self.exclusive()})"

    def exclusive(self):
        code = self.unary()
        while self.peek() == "^":
            self.position += 1
            code = f"({code} ^ {self.unary()})"
        return code

    def unary(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"can't evaluate function {self.text!r}")
        self.position += 1
        if token == "!":
            code = f"(M ^ {self.unary()})"
        elif token == "(":
            code = self.either()
            if self.peek() != ")":
                raise NetlistError(f"can't evaluate function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            code = "M" if token == "1" else "0"
        elif re.match(r"[A-Za-z_]", token):
            if token not in self.variables:
                self.variables.append(token)
            code = f"x{self.variables.index(token)}"
        else:
            raise NetlistError(f"can't evaluate function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            code = f"(M ^ {code})"
        return code


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.function = None
        self.clock = False


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.states = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.sequential = False
        self.macro = False
        self.problem = None
        self.behaviour = []
        self.next_state = None

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def depends(self, pin):
        function = self.pins[pin].function
        return [name for name in function.variables if name in self.pins] if function else []


def bus_bits(name, bus_type):
    first = int(bus_type.attributes["bit_from"])
    last = int(bus_type.attributes["bit_to"])
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_cell(group, types):
    cell = Cell(group.names[0])
    types = dict(types)
    types.update({child.names[0]: child for child in group.children("type")})

    for child in group.groups:
        if child.kind == "pin":
            for name in child.names:
                pin = Pin(name, child.attributes.get("direction", "").strip('"'))
                if pin.direction not in ("input", "output", "inout", "internal"):
                    raise NetlistError(f"pin {cell.name}/{name} has no direction")
                if "three_state" in child.attributes:
                    cell.problem = f"three-state output {name}"
                text = child.attributes.get("function", child.attributes.get("state_function"))
                if text is not None:
                    pin.function = Function(text)
                pin.clock = child.attributes.get("clock", "false").strip('"') == "true"
                cell.pins[name] = pin
        elif child.kind == "bus":
            name = child.names[0]
            type_name = child.attributes.get("bus_type")
            if type_name not in types:
                raise NetlistError(f"bus {cell.name}/{name} has no known type")
            cell.buses[name] = bus_bits(name, types[type_name])
            for bit in cell.buses[name]:
                cell.pins[bit] = Pin(bit, child.attributes.get("direction", "").strip('"'))
        elif child.kind in ("ff", "latch"):
            cell.behaviour.append((child.kind, child.names, sorted(child.attributes.items())))
            cell.sequential = True
            true_state, false_state = child.names
            cell.states[true_state] = None
            cell.states[false_state] = true_state
            timing = ("clocked_on", "clocked_on_also") if child.kind == "ff" else ("enable", "enable_also")
            for key in timing:
                if key in child.attributes:
                    cell.clock_pins.update(Function(child.attributes[key]).variables)
            data = child.attributes.get("next_state" if child.kind == "ff" else "data_in")
            cell.next_state = Function(data) if data else None
            for key in ("clear", "preset"):
                if key in child.attributes:
                    cell.async_pins.update(Function(child.attributes[key]).variables)
        elif child.kind == "statetable":
            cell.behaviour.append((child.kind, child.names, sorted(child.attributes.items())))
            cell.sequential = True
            for node in child.names[1].split():
                cell.states[node] = None
        elif child.kind in ("ff_bank", "latch_bank"):
            cell.problem = f"unsupported {child.kind}"

    for pin in cell.pins.values():
        if pin.clock:
            cell.clock_pins.add(pin.name)
    for pin in list(cell.pins):
        if cell.pins[pin].direction == "internal":
            del cell.pins[pin]
    for pin in cell.outputs():
        if pin.function:
            unknown = [name for name in pin.function.variables
                       if name not in cell.pins and name not in cell.states]
            if unknown:
                raise NetlistError(f"{cell.name}/{pin.name} uses unknown {unknown}")
    cell.behaviour += sorted((pin.name, pin.direction, pin.function.text if pin.function else "")
                             for pin in cell.pins.values())
    described = [pin for pin in cell.outputs() if pin.function]
    if cell.outputs() and not described and not cell.sequential:
        cell.macro = True
    elif len(described) != len(cell.outputs()):
        cell.problem = "outputs without a function"
    return cell


def read_liberty(paths):
    library = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for top in liberty_groups(text, path):
            if top.kind != "library":
                raise NetlistError(f"{path}: expected a library group, found {top.kind}")
            types = {group.names[0]: group for group in top.children("type")}
            for group in top.children("cell"):
                try:
                    cell = read_cell(group, types)
                except NetlistError as error:
                    raise NetlistError(f"{path}: cell {group.names[0]}: {error}") from None
                library[cell.name] = cell
    return library


# verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-F_xXzZ]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;:.=])
  | (?P<bad>.)
""", re.S | re.X)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

    def index(self):
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if instance.cell.pins[pin].direction == "output":
                    if net in self.drivers or net in (CONSTANT_0, CONSTANT_1) or self.ports.get(net) == "input":
                        raise NetlistError(f"{self.path}: net {net} has more than one driver")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.aliases.items():
            if self.ports.get(target) == "output":
                self.loads.setdefault(source, []).append((None, target))

    def registers(self):
        found = {}
        for instance in self.instances.values():
            if instance.cell.sequential or instance.cell.macro:
                key = register_name(instance.name)
                if key in found:
                    raise NetlistError(f"{self.path}: two registers named {key}")
                found[key] = instance
        return found


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if any(digit in "xz" for digit in digits):
        raise NetlistError(f"unknown constant {text}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else max(number.bit_length(), 1)
    return [CONSTANT_1 if number >> index & 1 else CONSTANT_0 for index in reversed(range(width))]


def read_netlist(path, library):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    offsets = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise NetlistError(f"{located(text, path, match.start())}: can't parse {match.group()!r}")
        if kind != "skip":
            value = match.group()[1:] if kind == "escaped" else match.group()
            tokens.append((value, kind))
            offsets.append(match.start())
    tokens.append(("", "end"))
    offsets.append(len(text))
    netlist = Netlist(path)
    widths = {}
    aliases = {}
    position = 0

    def fail(message):
        raise NetlistError(f"{located(text, path, offsets[position])}: {message}")

    def peek():
        return tokens[position][0]

    def take(expected=None, kinds=("name", "escaped")):
        nonlocal position
        value, kind = tokens[position]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        if expected is None and kind not in kinds:
            fail(f"can't parse {value!r}")
        position += 1
        return value

    def span():
        take("[")
        first = int(take(kinds=("number",)))
        take(":")
        last = int(take(kinds=("number",)))
        take("]")
        return first, last

    def bits_of(name, first, last):
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if tokens[position][1] == "constant":
            return constant_bits(take(kinds=("constant",)))
        name = take()
        if peek() == "[":
            take("[")
            first = int(take(kinds=("number",)))
            last = first
            if peek() == ":":
                take(":")
                last = int(take(kinds=("number",)))
            take("]")
            if name not in widths:
                fail(f"{name} is not a vector")
            return bits_of(name, first, last)
        if name in widths:
            return bits_of(name, *widths[name])
        return [name]

    take("module")
    netlist.module = take()
    take("(")
    while peek() != ")":
        take()
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    instances = []
    while True:
        if tokens[position][1] == "end":
            fail("file ends before endmodule")
        word = peek()
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout", "wire"):
            take()
            bounds = span() if peek() == "[" else None
            names = [take()]
            while peek() == ",":
                take(",")
                names.append(take())
            take(";")
            for name in names:
                if bounds:
                    widths[name] = bounds
                if word in ("input", "output"):
                    for bit in bits_of(name, *bounds) if bounds else [name]:
                        netlist.ports[bit] = word
                elif word == "inout":
                    fail(f"inout port {name} is not supported")
        elif word == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, source in zip(left, right):
                aliases[target] = source
        elif tokens[position][1] in ("name", "escaped"):
            master = take()
            if master not in library:
                fail(f"unknown cell {master}")
            cell = library[master]
            if cell.problem:
                fail(f"can't evaluate cell {master}: {cell.problem}")
            instance = Instance(take(), cell)
            if instance.name in netlist.instances:
                fail(f"instance {instance.name} appears twice")
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
                if not bits:
                    continue
                pins = cell.buses.get(pin, [pin])
                if pins[0] not in cell.pins:
                    fail(f"cell {master} has no pin {pin}")
                if len(pins) != len(bits):
                    fail(f"{instance.name}/{pin} takes {len(pins)} bits, not {len(bits)}")
                for name, bit in zip(pins, bits):
                    if cell.pins[name].direction == "inout":
                        fail(f"inout pin {master}/{name} is not supported")
                    instance.pins[name] = bit
            take(")")
            take(";")
            netlist.instances[instance.name] = instance
            instances.append(instance)
        else:
            fail(f"can't parse {word!r}")
    if tokens[position][1] != "end":
        fail("text after endmodule")

    def resolve(net):
        seen = set()
        while net in aliases:
            if net in seen:
                raise NetlistError(f"{path}: assign loop at {net}")
            seen.add(net)
            net = aliases[net]
        return net

    netlist.aliases = {target: resolve(target) for target in aliases}
    for target in netlist.aliases:
        if netlist.ports.get(target) == "input":
            raise NetlistError(f"{path}: input port {target} is assigned")
    for instance in instances:
        for pin, net in instance.pins.items():
            instance.pins[pin] = netlist.aliases.get(net, net)
    netlist.index()
    return netlist


def register_name(instance_name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance_name)


# bit-parallel evaluation

# Each leaf draws WIDTH random patterns from a generator seeded by its name, so that a run repeats
# exactly. 256 patterns once took a clock gate enable (an estimate read start, true in one pattern
# of 128) for its reset term alone.
def random_leaf(seed=""):
    def leaf(key):
        digest = hashlib.blake2b(f"{seed}/{key}".encode(), digest_size=8).digest()
        return random.Random(int.from_bytes(digest, "little")).getrandbits(WIDTH)
    return leaf


def state_value(instance, state, leaf):
    complement = instance.cell.states[state]
    if complement:
        return MASK ^ leaf(f"state:{register_name(instance.name)}:{complement}")
    return leaf(f"state:{register_name(instance.name)}:{state}")


def evaluate(instance, function, values, leaf, flip=None):
    cell = instance.cell
    arguments = []
    for name in function.variables:
        if name in cell.states:
            value = state_value(instance, name, leaf)
        else:
            net = instance.pins.get(name)
            if net is None:
                raise NetlistError(f"{instance.name}/{name} is unconnected but {function.text} uses it")
            value = values(net)
        arguments.append(MASK ^ value if name == flip else value)
    return function.evaluate(MASK, *arguments)


def evaluate_pin(instance, pin, values, leaf):
    function = instance.cell.pins[pin].function
    if function is None:
        return leaf(f"macro:{instance.name}:{pin}")
    return evaluate(instance, function, values, leaf)


class Signatures:
    def __init__(self, netlist, leaf, fixed=None):
        self.netlist = netlist
        self.leaf = leaf
        self.fixed = fixed or {}
        self.values = {CONSTANT_0: 0, CONSTANT_1: MASK}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def __call__(self, net):
        value = self.values.get(net)
        if value is None:
            value = self.compute(net, set())
        return value

    def compute(self, net, active):
        net = self.netlist.aliases.get(net, net)
        if net in self.values:
            return self.values[net]
        if net in active:
            raise NetlistError(f"{self.netlist.path}: combinational loop through {net}")
        netlist = self.netlist
        if netlist.ports.get(net) == "input":
            value = self.fixed[net] if net in self.fixed else self.leaf(f"port:{net}")
        elif net in netlist.drivers:
            instance, pin = netlist.drivers[net]
            active.add(net)
            value = evaluate_pin(instance, pin, lambda other: self.compute(other, active), self.leaf)
            active.discard(net)
        else:
            raise NetlistError(f"{netlist.path}: net {net} has no driver")
        self.values[net] = value
        return value

    def sensitive(self, instance, function, source):
        normal = evaluate(instance, function, self, self.leaf)
        return normal != evaluate(instance, function, self, self.leaf, flip=source)

    def all(self):
        for net in list(self.netlist.drivers) + list(self.netlist.ports):
            if self.netlist.ports.get(net) != "output":
                self(net)
        for net in self.netlist.loads:
            self(net)
        return self.values

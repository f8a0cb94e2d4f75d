#!/usr/bin/env python3
"""Exhaustive check of the rate mux's enables over every order of events.

The module is read from its RTL (as a JSON netlist) and explored as an event system: each edge of either
clock, the joint reset's assertion and release, each select change, and each flop's, latch's, reset's and
select clear's output change are separate events. An output change is pending from its cause until its own
event, and while it is pending no clock makes a second edge (every clock-to-output and reset-to-output delay
is shorter than a half period). Every order that this allows is explored.
"""
import argparse
import json
import subprocess
import sys
import tempfile
import time
from collections import deque
from pathlib import Path

FLOP_TYPES = {"$dff", "$adff"}
UNARY = {"$not", "$logic_not", "$reduce_or", "$reduce_and", "$reduce_bool", "$reduce_xor", "$buf", "$pos"}
BINARY = {"$and", "$or", "$xor", "$xnor", "$logic_and", "$logic_or", "$eq", "$ne"}
CLOCK_CELLS = {"clock_or2", "clock_buffer"}


class ModelError(Exception):
    pass


def read_json(sources, stubs, top, work):
    script = [f"read_verilog -lib {' '.join(stubs)}", f"read_verilog {' '.join(sources)}", f"hierarchy -top {top}",
              "proc", "opt_clean", f"write_json {work}/mux.json"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise ModelError(f"reading the RTL failed:\n{result.stdout}{result.stderr}")
    return json.load(open(f"{work}/mux.json"))["modules"][top]


class Mux:
    def __init__(self, module, clocks, select, reset, latch_type):
        self.names = {}
        for name, net in module["netnames"].items():
            if len(net["bits"]) == 1 and not name.startswith("$"):
                self.names[net["bits"][0]] = name
        ports = {name: port["bits"] for name, port in module["ports"].items()}
        for name in clocks + [select, reset]:
            if name not in ports or len(ports[name]) != 1:
                raise ModelError(f"port {name} is missing or not one bit wide")
        self.clock_bits = [ports[name][0] for name in clocks]
        self.clock_names = clocks
        self.select_bit = ports[select][0]
        self.reset_bit = ports[reset][0]
        self.drivers = {}
        self.flops = []
        self.latches = []
        for name, cell in sorted(module["cells"].items()):
            kind = cell["type"]
            pins = cell["connections"]
            parameters = cell.get("parameters", {})
            if kind in FLOP_TYPES:
                if int(parameters["WIDTH"], 2) != 1:
                    raise ModelError(f"{name}: flops wider than one bit are not modelled")
                clock = pins["CLK"][0]
                if clock not in self.clock_bits:
                    raise ModelError(f"{name}: clocked by a net that is not a clock port")
                flop = {"q": pins["Q"][0], "d": pins["D"][0], "clock": self.clock_bits.index(clock),
                        "edge": int(parameters["CLK_POLARITY"], 2), "reset": None}
                if kind == "$adff":
                    if pins["ARST"][0] != self.reset_bit:
                        raise ModelError(f"{name}: cleared by a net other than {reset}")
                    flop["reset"] = (int(parameters["ARST_POLARITY"], 2), int(parameters["ARST_VALUE"], 2))
                flop["name"] = self.names.get(flop["q"], name)
                self.flops.append(flop)
            elif kind == latch_type:
                clock = pins["clk_in"][0]
                if clock not in self.clock_bits:
                    raise ModelError(f"{name}: gate clocked by a net that is not a clock port")
                self.latches.append({"clock": self.clock_bits.index(clock), "enable": pins["enable"][0],
                                     "name": name})
            elif kind in CLOCK_CELLS:
                continue
            elif kind in UNARY or kind in BINARY or kind == "$mux":
                for pin, bits in pins.items():
                    if len(bits) != 1:
                        raise ModelError(f"{name} ({kind}): pin {pin} is not one bit wide")
                self.drivers[pins["Y"][0]] = (kind, pins)
            else:
                raise ModelError(f"{name}: cell type {kind} is not modelled")
        if len(self.latches) != len(clocks):
            raise ModelError(f"expected one gate a clock, found {len(self.latches)} gates")
        self.flop_of_bit = {flop["q"]: index for index, flop in enumerate(self.flops)}
        for flop in self.flops:
            flop["reads"] = self.support(flop["d"])
        for latch in self.latches:
            if latch["enable"] not in self.flop_of_bit:
                raise ModelError(f"{latch['name']}: the enable is not a flop output")
            latch["flop"] = self.flop_of_bit[latch["enable"]]
        # the flops that a side exposes to the other side's flops, whose changes must come one at a time
        self.watched = []
        for clock in range(len(clocks)):
            exposed = []
            for index, flop in enumerate(self.flops):
                if flop["clock"] != clock:
                    continue
                if any(other["clock"] != clock and flop["q"] in other["reads"] for other in self.flops):
                    exposed.append(index)
            self.watched.append(exposed)

    def support(self, bit, seen=None):
        seen = set() if seen is None else seen
        if bit in seen or bit not in self.drivers:
            return {bit}
        seen.add(bit)
        found = set()
        for pin, bits in self.drivers[bit][1].items():
            if pin != "Y":
                found |= self.support(bits[0], seen)
        return found

    def evaluate(self, bit, values):
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return int(bit)
            raise ModelError(f"constant {bit} is not modelled")
        if bit in values:
            return values[bit]
        if bit not in self.drivers:
            raise ModelError(f"net {self.names.get(bit, bit)} has no driver")
        kind, pins = self.drivers[bit]
        a = self.evaluate(pins["A"][0], values)
        if kind in ("$not", "$logic_not"):
            result = 1 - a
        elif kind in ("$reduce_or", "$reduce_and", "$reduce_bool", "$reduce_xor", "$buf", "$pos"):
            result = a
        elif kind == "$mux":
            result = self.evaluate(pins["B"][0], values) if self.evaluate(pins["S"][0], values) else a
        else:
            b = self.evaluate(pins["B"][0], values)
            result = {"$and": a & b, "$logic_and": a & b, "$or": a | b, "$logic_or": a | b, "$xor": a ^ b,
                      "$xnor": 1 - (a ^ b), "$eq": int(a == b), "$ne": int(a != b)}[kind]
        values[bit] = result
        return result


# A state is a tuple:
#   clocks      value of each clock
#   flops       output of each flop
#   flop_wait   per flop: None, or (new value, mask of clocks that made an edge while it was pending)
#   latches     output of each gate's latch
#   latch_wait  per latch: as flop_wait
#   select, select_wait (mask, for the clear by the joint reset), reset (the mux's reset pin), reset_wait
#   asserted    whether the joint reset is asserted
#   changes     select changes made, up to the budget
CLOCKS, FLOPS, FLOP_WAIT, LATCHES, LATCH_WAIT, SELECT, SELECT_WAIT, RESET, RESET_WAIT, ASSERTED, CHANGES = range(11)


class Explorer:
    def __init__(self, mux, budget, clocked, resets=True):
        self.mux = mux
        self.budget = budget
        self.clocked = clocked
        self.resets = resets

    def passing(self, state):
        """A gate passes a high pulse now, so the select's register behind the mux can change."""
        return any(state[CLOCKS][latch["clock"]] and state[LATCHES][index]
                   for index, latch in enumerate(self.mux.latches))

    def values(self, state):
        values = {self.mux.select_bit: state[SELECT], self.mux.reset_bit: state[RESET]}
        for bit, value in zip(self.mux.clock_bits, state[CLOCKS]):
            values[bit] = value
        for flop, value in zip(self.mux.flops, state[FLOPS]):
            values[flop["q"]] = value
        return values

    def initial(self, rate):
        mux = self.mux
        clocks = tuple(0 for _ in mux.clock_bits)
        # settle the flops for the steady rate from all clear, with the select at the rate
        flops = [0] * len(mux.flops)
        for _ in range(8):
            state = (clocks, tuple(flops), (None,) * len(flops), (0,) * len(mux.latches),
                     (None,) * len(mux.latches), rate, None, 1, None, 0, 0)
            values = self.values(state)
            flops = [mux.evaluate(flop["d"], dict(values)) for flop in mux.flops]
        latches = tuple(flops[latch["flop"]] for latch in mux.latches)
        return (clocks, tuple(flops), (None,) * len(flops), latches, (None,) * len(mux.latches), rate, None, 1,
                None, 0, 0)

    def reset_active(self, flop, state):
        return flop["reset"] is not None and state[RESET] == flop["reset"][0]

    def opened(self, state):
        """Each gate that passes a pulse now or will at its clock's next rising edge."""
        flags = []
        for latch_index, latch in enumerate(self.mux.latches):
            if state[CLOCKS][latch["clock"]]:
                flags.append(state[LATCHES][latch_index])
            else:
                wait = state[FLOP_WAIT][latch["flop"]]
                flags.append(wait[0] if wait is not None else state[FLOPS][latch["flop"]])
        return flags

    def pending_masks(self, state):
        masks = [wait[1] for wait in state[FLOP_WAIT] + state[LATCH_WAIT] if wait is not None]
        for wait in (state[SELECT_WAIT], state[RESET_WAIT]):
            if wait is not None:
                masks.append(wait if isinstance(wait, int) else wait[1])
        return masks

    def after_flop_change(self, state, flops, flop_wait, latches, latch_wait, mask, faults):
        """The latches follow a changed enable while their clock is low."""
        for index, latch in enumerate(self.mux.latches):
            enable = flops[latch["flop"]]
            if enable == state[FLOPS][latch["flop"]]:
                continue
            if state[CLOCKS][latch["clock"]]:
                faults.append(f"latch {latch['name']}: its enable changed while the latch was closed")
                continue
            if enable != latches[index]:
                latch_wait[index] = (enable, mask)
            else:
                latch_wait[index] = None

    def one_at_a_time(self, flop_wait, faults):
        for clock, exposed in enumerate(self.mux.watched):
            moving = [self.mux.flops[index]["name"] for index in exposed if flop_wait[index] is not None]
            if len(moving) > 1:
                faults.append(f"two-bit change of the {self.mux.clock_names[clock]} side seen by the other side: "
                              f"{', '.join(moving)} change together")

    def successors(self, state):
        mux = self.mux
        found = []
        masks = self.pending_masks(state)

        # clock edges
        for clock in range(len(mux.clock_bits)):
            bit = 1 << clock
            if any(mask & bit for mask in masks):
                continue
            value = 1 - state[CLOCKS][clock]
            if any(state[FLOP_WAIT][index] is not None and flop["clock"] == clock and flop["edge"] == value
                   for index, flop in enumerate(mux.flops)):
                continue
            faults = []
            clocks = list(state[CLOCKS])
            clocks[clock] = value
            flops = list(state[FLOPS])
            flop_wait = [None if wait is None else (wait[0], wait[1] | bit) for wait in state[FLOP_WAIT]]
            latches = list(state[LATCHES])
            latch_wait = [None if wait is None else (wait[0], wait[1] | bit) for wait in state[LATCH_WAIT]]
            select_wait = state[SELECT_WAIT] | bit if state[SELECT_WAIT] is not None else None
            reset_wait = (state[RESET_WAIT][0], state[RESET_WAIT][1] | bit) if state[RESET_WAIT] else None
            values = self.values(state)
            for index, flop in enumerate(mux.flops):
                if flop["clock"] != clock or flop["edge"] != value or self.reset_active(flop, state):
                    continue
                sampled = mux.evaluate(flop["d"], dict(values))
                if sampled != flops[index]:
                    flop_wait[index] = (sampled, bit)
            self.one_at_a_time(flop_wait, faults)
            outcomes = [(latches, latch_wait)]
            for index, latch in enumerate(mux.latches):
                if latch["clock"] != clock:
                    continue
                if value == 1 and state[LATCH_WAIT][index] is not None:
                    faults.append(f"latch {latch['name']}: its input was still moving when the latch closed")
                    settled = list(latches)
                    settled[index] = state[LATCH_WAIT][index][0]
                    cleared = list(latch_wait)
                    cleared[index] = None
                    kept = list(latch_wait)
                    kept[index] = None
                    outcomes = [(latches, kept), (settled, cleared)]
                elif value == 0:
                    enable = flops[latch["flop"]]
                    if enable != latches[index]:
                        latch_wait[index] = (enable, bit)
            name = f"{mux.clock_names[clock]} {'rises' if value else 'falls'}"
            for latch_values, latch_waits in outcomes:
                found.append((name, (tuple(clocks), tuple(flops), tuple(flop_wait), tuple(latch_values),
                                     tuple(latch_waits), state[SELECT], select_wait, state[RESET], reset_wait,
                                     state[ASSERTED], state[CHANGES]), faults))

        # a pending flop output lands
        for index, wait in enumerate(state[FLOP_WAIT]):
            if wait is None:
                continue
            faults = []
            flops = list(state[FLOPS])
            flops[index] = wait[0]
            flop_wait = list(state[FLOP_WAIT])
            flop_wait[index] = None
            latches = list(state[LATCHES])
            latch_wait = list(state[LATCH_WAIT])
            self.after_flop_change(state, flops, flop_wait, latches, latch_wait, wait[1], faults)
            found.append((f"{mux.flops[index]['name']} becomes {wait[0]}",
                          (state[CLOCKS], tuple(flops), tuple(flop_wait), tuple(latches), tuple(latch_wait))
                          + state[SELECT:], faults))

        # a pending latch output lands
        for index, wait in enumerate(state[LATCH_WAIT]):
            if wait is None:
                continue
            latches = list(state[LATCHES])
            latches[index] = wait[0]
            latch_wait = list(state[LATCH_WAIT])
            latch_wait[index] = None
            found.append((f"gate {mux.latches[index]['name']} latch becomes {wait[0]}",
                          state[:LATCHES] + (tuple(latches), tuple(latch_wait)) + state[SELECT:], []))

        # the select changes while no reset holds it
        if not state[ASSERTED] and state[SELECT_WAIT] is None and (self.budget is None or state[CHANGES] < self.budget) \
                and (not self.clocked or self.passing(state)):
            changes = state[CHANGES] + (self.budget is not None)
            found.append((f"select becomes {1 - state[SELECT]}",
                          state[:SELECT] + (1 - state[SELECT],) + state[SELECT + 1:CHANGES] + (changes,), []))

        # the joint reset clears the select and asserts the mux's reset pin, each in its own time
        if self.resets and not state[ASSERTED] and state[RESET_WAIT] is None:
            select_wait = 0 if state[SELECT] else None
            reset_wait = (0, 0) if state[RESET] else None
            found.append(("joint reset asserted", state[:SELECT_WAIT] + (select_wait, state[RESET], reset_wait, 1,
                                                                          state[CHANGES]), []))
        if state[SELECT_WAIT] is not None:
            found.append(("select cleared by the reset", state[:SELECT] + (0, None) + state[RESET:], []))
        if state[ASSERTED] and state[SELECT_WAIT] is None and state[RESET_WAIT] is None and state[RESET] == 0:
            found.append(("joint reset released", state[:RESET_WAIT] + ((1, 0), 0, state[CHANGES]), []))
        if state[RESET_WAIT] is not None:
            level, mask = state[RESET_WAIT]
            faults = []
            moved = state[:RESET] + (level, None) + state[ASSERTED:]
            flops = list(state[FLOPS])
            flop_wait = list(state[FLOP_WAIT])
            for index, flop in enumerate(mux.flops):
                if flop["reset"] is not None and level == flop["reset"][0]:
                    if flops[index] != flop["reset"][1]:
                        flop_wait[index] = (flop["reset"][1], mask)
                    else:
                        flop_wait[index] = None
            self.one_at_a_time(flop_wait, faults)
            moved = moved[:FLOP_WAIT] + (tuple(flop_wait),) + moved[FLOP_WAIT + 1:]
            found.append((f"mux reset pin becomes {level}", moved, faults))
        return found


def describe(explorer, state):
    mux = explorer.mux
    parts = [f"{name}={value}" for name, value in zip(mux.clock_names, state[CLOCKS])]
    for flop, value, wait in zip(mux.flops, state[FLOPS], state[FLOP_WAIT]):
        parts.append(f"{flop['name']}={value}" + (f"->{wait[0]}" if wait else ""))
    for latch, value, wait in zip(mux.latches, state[LATCHES], state[LATCH_WAIT]):
        parts.append(f"{latch['name']}.latch={value}" + (f"->{wait[0]}" if wait else ""))
    parts.append(f"select={state[SELECT]}" + ("->0" if state[SELECT_WAIT] is not None else ""))
    parts.append(f"reset_pin={state[RESET]}" + (f"->{state[RESET_WAIT][0]}" if state[RESET_WAIT] else ""))
    return " ".join(parts)


def trace(explorer, parents, state, last=None):
    steps = []
    while parents[state] is not None:
        previous, label = parents[state]
        steps.append((label, state))
        state = previous
    steps.append(("start", state))
    steps.reverse()
    if last is not None:
        steps.append(last)
    return [f"  {number:3d}. {label:34s} {describe(explorer, item)}" for number, (label, item) in enumerate(steps)]


PROPERTIES = [
    ("both", "the two gated clocks are never both passing"),
    ("window", "each gate's enable changes only while its latch is open"),
    ("one_bit", "each side sees the other side's stages change one bit at a time"),
    ("settles", "the mux reaches the selected rate after the last event"),
]


def classify(fault):
    if fault.startswith("latch"):
        return "window"
    if fault.startswith("two-bit"):
        return "one_bit"
    return "both"


def explore(explorer, limit, deadline):
    starts = [explorer.initial(rate) for rate in (0, 1)]
    parents = {start: None for start in starts}
    first = {}
    graph = {}
    queue = deque(starts)
    while queue:
        if len(parents) > limit or time.time() > deadline:
            return None
        state = queue.popleft()
        edges = []
        if all(explorer.opened(state)) and "both" not in first:
            first["both"] = ("both gates open", trace(explorer, parents, state))
        for label, successor, faults in explorer.successors(state):
            edges.append((label, successor))
            for fault in faults:
                kind = classify(fault)
                if kind not in first:
                    first[kind] = (fault, trace(explorer, parents, state, (label, successor)))
            if successor not in parents:
                parents[successor] = (state, label)
                queue.append(successor)
        graph[state] = edges
    return parents, graph, first


def internal(label):
    return not (label.startswith("select becomes") or label.startswith("joint reset"))


def settles(explorer, graph, parents):
    """With the inputs fixed, every path on which both clocks keep running ends in the selected rate."""
    clock_labels = [(f"{name} rises", f"{name} falls") for name in explorer.mux.clock_names]

    def condition(state):
        if state[ASSERTED]:
            return ("reset",)
        if state[RESET] != 1 or state[RESET_WAIT] is not None:
            return None
        return ("run", state[SELECT])

    def steady(state):
        if any(wait is not None for wait in state[FLOP_WAIT] + state[LATCH_WAIT]):
            return False
        if state[SELECT_WAIT] is not None or state[RESET_WAIT] is not None:
            return False
        want = 0 if state[ASSERTED] else state[SELECT]
        return list(state[LATCHES]) == [int(index == want) for index in range(len(state[LATCHES]))] and \
            [state[FLOPS][latch["flop"]] for latch in explorer.mux.latches] == list(state[LATCHES])

    # the steady states that internal events keep steady
    good = {state for state in graph if condition(state) is not None and steady(state)}
    changed = True
    while changed:
        changed = False
        for state in list(good):
            if any(internal(label) and successor not in good for label, successor in graph[state]):
                good.discard(state)
                changed = True

    # Tarjan's strongly connected components on the internal graph outside the good states
    nodes = [state for state in graph if condition(state) is not None and state not in good]
    index_of, low, on_stack, stack, components = {}, {}, set(), [], []
    counter = [0]
    for root in nodes:
        if root in index_of:
            continue
        work = [(root, iter([s for label, s in graph[root] if internal(label) and s not in good]))]
        index_of[root] = low[root] = counter[0]
        counter[0] += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index_of:
                    index_of[child] = low[child] = counter[0]
                    counter[0] += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter([s for label, s in graph[child] if internal(label) and s not in good])))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index_of[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index_of[node]:
                component = set()
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.add(member)
                    if member == node:
                        break
                components.append(component)
    for component in components:
        labels = {label for state in component for label, successor in graph[state]
                  if internal(label) and successor in component}
        if all(any(label in labels for label in pair) for pair in clock_labels):
            state = next(iter(component))
            return f"a cycle with both clocks running never reaches the selected rate", \
                trace(explorer, parents, state) + ["  then repeats, with both clocks running, through:"] + \
                sorted({f"       {label}" for label in labels})
    for state in nodes:
        if not any(internal(label) for label, successor in graph[state]):
            return "a state with no way on", trace(explorer, parents, state)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True, help="the mux's source files")
    parser.add_argument("--stub", nargs="*", default=[], help="files of the clock cells, read as blackboxes")
    parser.add_argument("--top", default="rate_clock_mux")
    parser.add_argument("--clocks", default="clk_fs,clk_fs2", help="the clock ports, rate 0 first")
    parser.add_argument("--select", default="select")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--gate", default="clock_gate_latch", help="the module of a latch-based clock gate")
    parser.add_argument("--limit", type=int, default=5_000_000, help="states before the run gives up")
    parser.add_argument("--seconds", type=int, default=1200, help="time before the run gives up")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: exit 0 only if some property is shown to fail")
    arguments = parser.parse_args()

    started = time.time()
    lines = [f"rate mux check of {' '.join(arguments.rtl)}", ""]
    try:
        with tempfile.TemporaryDirectory() as work:
            module = read_json(arguments.rtl, arguments.stub, arguments.top, work)
        mux = Mux(module, arguments.clocks.split(","), arguments.select, arguments.reset, arguments.gate)
    except ModelError as error:
        Path(arguments.report).write_text("\n".join(lines + [f"ERROR {error}", "verdict: undecided"]) + "\n")
        print(f"ERROR {error}")
        return 1
    lines.append("flops: " + ", ".join(f"{flop['name']} ({mux.clock_names[flop['clock']]} "
                                        f"{'rising' if flop['edge'] else 'falling'}"
                                        f"{', cleared by ' + arguments.reset if flop['reset'] else ''})"
                                        for flop in mux.flops))
    lines.append("gates: " + ", ".join(f"{latch['name']} on {mux.clock_names[latch['clock']]}, enable "
                                        f"{mux.flops[latch['flop']]['name']}" for latch in mux.latches))
    lines.append("start: each rate, steady; events: both clocks' edges in any order, the joint reset anywhere")
    summary = []
    traces = []
    undecided = False
    for budget, clocked, resets, title in (
            (1, True, True, "one switch: one select change, made while a gate passes a pulse"),
            (None, True, False, "select reversals alone: any number of select changes, each while a gate passes a "
                                "pulse, and no reset"),
            (None, True, True, "select reversals: any number of select changes, each while a gate passes a pulse"),
            (None, False, True, "free select: any number of select changes at any time")):
        explorer = Explorer(mux, budget, clocked, resets)
        result = explore(explorer, arguments.limit, started + arguments.seconds)
        lines += ["", f"== {title}"]
        if result is None:
            lines.append(f"FAIL undecided: more than {arguments.limit} states or {arguments.seconds} s")
            undecided = True
            break
        parents, graph, first = result
        stuck = settles(explorer, graph, parents)
        if stuck is not None:
            first["settles"] = stuck
        transitions = sum(len(edges) for edges in graph.values())
        lines.append(f"states {len(parents)}, transitions {transitions}, {time.time() - started:.1f} s")
        for key, text in PROPERTIES:
            lines.append(f"{'FAIL' if key in first else 'PASS'} {key}: {text}")
            summary.append((title, key, key in first))
        for key, text in PROPERTIES:
            if key in first:
                fault, steps = first[key]
                traces += ["", f"shortest trace for {key} with {title}: {fault}"] + steps
    failed = undecided or any(flag for title, key, flag in summary)
    verdict = "undecided" if undecided else "fail" if failed else "pass"
    lines += traces + ["", f"verdict: {verdict}"]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("==", "PASS", "FAIL", "states", "rate mux")):
            print(line)
    print(lines[-1])
    if undecided:
        return 1
    if arguments.expect == "fail":
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

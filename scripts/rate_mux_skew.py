#!/usr/bin/env python3
"""The rate mux proof's event system with a delay on every wire into a flop.

A change of a flop's output or of the select reaches each flop that reads it at its own time, so two flops
that sample one changing input at one edge can take different values, as with skew or a metastable input
that settles apart. Each wire still lands before its source's clock, or the other clock, makes a second edge.
"""
import argparse
import sys
import tempfile
import time
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rate_mux_proof as proof  # noqa: E402

CLOCKS, FLOPS, FLOP_WAIT, VIEWS, VIEW_WAIT, LATCHES, LATCH_WAIT, SELECT = range(8)


class Explorer:
    def __init__(self, mux, free):
        self.mux = mux
        self.free = free
        if any(flop["reset"] for flop in mux.flops):
            raise proof.ModelError("a flop with a clear is not modelled here")

        # one wire for each flop and each select or flop output in the cone of its input
        self.wires = []
        for reader, flop in enumerate(mux.flops):
            for bit in sorted(flop["reads"], key=str):
                if bit == mux.select_bit:
                    self.wires.append((reader, None))
                elif bit in mux.flop_of_bit:
                    self.wires.append((reader, mux.flop_of_bit[bit]))

    def source_value(self, source, flops, select):
        return select if source is None else flops[source]

    def initial(self, rate):
        mux = self.mux
        flops = [0] * len(mux.flops)
        for _ in range(8):
            values = {mux.select_bit: rate, **{bit: 0 for bit in mux.clock_bits}}
            values.update({flop["q"]: value for flop, value in zip(mux.flops, flops)})
            flops = [mux.evaluate(flop["d"], dict(values)) for flop in mux.flops]
        views = tuple(self.source_value(source, flops, rate) for reader, source in self.wires)
        latches = tuple(flops[latch["flop"]] for latch in mux.latches)
        return ((0,) * len(mux.clock_bits), tuple(flops), (None,) * len(flops), views, (None,) * len(views),
                latches, (None,) * len(latches), rate)

    def inputs(self, state, reader):
        mux = self.mux
        values = dict(zip(mux.clock_bits, state[CLOCKS]))
        values[mux.select_bit] = state[SELECT]
        values.update({flop["q"]: value for flop, value in zip(mux.flops, state[FLOPS])})
        for (wire_reader, source), value in zip(self.wires, state[VIEWS]):
            if wire_reader == reader:
                values[mux.select_bit if source is None else mux.flops[source]["q"]] = value
        return values

    def opened(self, state):
        flags = []
        for index, latch in enumerate(self.mux.latches):
            if state[CLOCKS][latch["clock"]]:
                flags.append(state[LATCHES][index])
            else:
                wait = state[FLOP_WAIT][latch["flop"]]
                flags.append(wait[0] if wait is not None else state[FLOPS][latch["flop"]])
        return flags

    def masks(self, state):
        masks = [wait[1] for wait in state[FLOP_WAIT] + state[LATCH_WAIT] if wait is not None]
        return masks + [mask for mask in state[VIEW_WAIT] if mask is not None]

    def launch(self, state, source, flops, select, mask):
        """Every wire from a changed source starts on its way."""
        views = list(state[VIEWS])
        waits = list(state[VIEW_WAIT])
        for position, (reader, wire_source) in enumerate(self.wires):
            if wire_source == source:
                arrived = views[position] == self.source_value(source, flops, select)
                waits[position] = None if arrived else mask
        return tuple(views), tuple(waits)

    def successors(self, state):
        mux = self.mux
        found = []
        masks = self.masks(state)

        # clock edges
        for clock in range(len(mux.clock_bits)):
            bit = 1 << clock
            if any(mask & bit for mask in masks):
                continue
            value = 1 - state[CLOCKS][clock]
            clocks = list(state[CLOCKS])
            clocks[clock] = value
            flop_wait = [None if wait is None else (wait[0], wait[1] | bit) for wait in state[FLOP_WAIT]]
            view_wait = tuple(None if mask is None else mask | bit for mask in state[VIEW_WAIT])
            latch_wait = [None if wait is None else (wait[0], wait[1] | bit) for wait in state[LATCH_WAIT]]
            for index, flop in enumerate(mux.flops):
                if flop["clock"] == clock and flop["edge"] == value:
                    sampled = mux.evaluate(flop["d"], self.inputs(state, index))
                    if sampled != state[FLOPS][index]:
                        flop_wait[index] = (sampled, bit)
            for index, latch in enumerate(mux.latches):
                enable = state[FLOPS][latch["flop"]]
                if latch["clock"] == clock and value == 0 and enable != state[LATCHES][index]:
                    latch_wait[index] = (enable, bit)
            found.append((f"{mux.clock_names[clock]} {'rises' if value else 'falls'}",
                          (tuple(clocks), state[FLOPS], tuple(flop_wait), state[VIEWS], view_wait, state[LATCHES],
                           tuple(latch_wait), state[SELECT]), []))

        # a flop output changes, and its wires start
        for index, wait in enumerate(state[FLOP_WAIT]):
            if wait is None:
                continue
            faults = []
            flops = list(state[FLOPS])
            flops[index] = wait[0]
            flop_wait = list(state[FLOP_WAIT])
            flop_wait[index] = None
            views, view_wait = self.launch(state, index, flops, state[SELECT], wait[1])
            latch_wait = list(state[LATCH_WAIT])
            for latch_index, latch in enumerate(mux.latches):
                if latch["flop"] != index:
                    continue
                if state[CLOCKS][latch["clock"]]:
                    faults.append(f"latch {latch['name']}: its enable changed while the latch was closed")
                else:
                    latch_wait[latch_index] = (wait[0], wait[1]) if wait[0] != state[LATCHES][latch_index] else None
            found.append((f"{mux.flops[index]['name']} becomes {wait[0]}",
                          (state[CLOCKS], tuple(flops), tuple(flop_wait), views, view_wait, state[LATCHES],
                           tuple(latch_wait), state[SELECT]), faults))

        # a wire lands at its flop
        for position, mask in enumerate(state[VIEW_WAIT]):
            if mask is None:
                continue
            reader, source = self.wires[position]
            views = list(state[VIEWS])
            views[position] = self.source_value(source, state[FLOPS], state[SELECT])
            view_wait = list(state[VIEW_WAIT])
            view_wait[position] = None
            name = "select" if source is None else mux.flops[source]["name"]
            found.append((f"{mux.flops[reader]['name']} sees {name}={views[position]}",
                          state[:VIEWS] + (tuple(views), tuple(view_wait)) + state[LATCHES:], []))

        # a latch output changes
        for index, wait in enumerate(state[LATCH_WAIT]):
            if wait is None:
                continue
            latches = list(state[LATCHES])
            latches[index] = wait[0]
            latch_wait = list(state[LATCH_WAIT])
            latch_wait[index] = None
            found.append((f"gate {mux.latches[index]['name']} latch becomes {wait[0]}",
                          state[:LATCHES] + (tuple(latches), tuple(latch_wait), state[SELECT]), []))

        # The select changes once all its wires have landed: at any time, or while a gate passes a pulse. A joint
        # reset does no more than clear it, since no flop here has a clear.
        settled = all(mask is None for (reader, source), mask in zip(self.wires, state[VIEW_WAIT]) if source is None)
        passing = any(state[CLOCKS][latch["clock"]] and state[LATCHES][index]
                      for index, latch in enumerate(mux.latches))
        if settled and (self.free or passing):
            select = 1 - state[SELECT]
            views, view_wait = self.launch(state, None, state[FLOPS], select, 0)
            found.append((f"select becomes {select}", state[:VIEWS] + (views, view_wait) + state[LATCHES:SELECT]
                          + (select,), []))
        return found

    def describe(self, state):
        mux = self.mux
        parts = [f"{name}={value}" for name, value in zip(mux.clock_names, state[CLOCKS])]
        for flop, value, wait in zip(mux.flops, state[FLOPS], state[FLOP_WAIT]):
            parts.append(f"{flop['name']}={value}" + (f"->{wait[0]}" if wait else ""))
        for latch, value, wait in zip(mux.latches, state[LATCHES], state[LATCH_WAIT]):
            parts.append(f"{latch['name']}.latch={value}" + (f"->{wait[0]}" if wait else ""))
        parts.append(f"select={state[SELECT]}")
        late = [f"{mux.flops[reader]['name']} sees {'select' if source is None else mux.flops[source]['name']}={value}"
                for (reader, source), value, mask in zip(self.wires, state[VIEWS], state[VIEW_WAIT]) if mask is not None]
        return " ".join(parts) + (f" (late: {', '.join(late)})" if late else "")


def explore(explorer, limit, deadline):
    starts = [explorer.initial(rate) for rate in (0, 1)]
    parents = {start: None for start in starts}
    first = {}
    queue = deque(starts)
    while queue:
        if len(parents) > limit or time.time() > deadline:
            return None
        state = queue.popleft()
        if all(explorer.opened(state)) and "both" not in first:
            first["both"] = ("both gates open", state, None)
        for label, successor, faults in explorer.successors(state):
            if faults and "window" not in first:
                first["window"] = (faults[0], state, (label, successor))
            if successor not in parents:
                parents[successor] = (state, label)
                queue.append(successor)
    return parents, first


def trace(explorer, parents, state, last):
    steps = []
    while parents[state] is not None:
        previous, label = parents[state]
        steps.append((label, state))
        state = previous
    steps.append(("start", state))
    steps.reverse()
    if last is not None:
        steps.append(last)
    return [f"  {number:3d}. {label:36s} {explorer.describe(item)}" for number, (label, item) in enumerate(steps)]


PROPERTIES = [
    ("both", "the two gated clocks are never both passing"),
    ("window", "each gate's enable changes only while its latch is open"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--stub", nargs="*", default=[])
    parser.add_argument("--limit", type=int, default=5_000_000)
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    arguments = parser.parse_args()

    started = time.time()
    lines = [f"rate mux check with a delay on every wire, of {' '.join(arguments.rtl)}"]
    try:
        with tempfile.TemporaryDirectory() as work:
            module = proof.read_json(arguments.rtl, arguments.stub, "rate_clock_mux", work)
        mux = proof.Mux(module, ["clk_fs", "clk_fs2"], "select", "rst_n", "clock_gate_latch")
        explorers = [(Explorer(mux, False), "select reversals, each while a gate passes a pulse"),
                     (Explorer(mux, True), "free select: any number of select changes at any time")]
    except proof.ModelError as error:
        Path(arguments.report).write_text("\n".join(lines + [f"ERROR {error}", "verdict: undecided"]) + "\n")
        print(f"ERROR {error}")
        return 1
    lines.append("wires: " + ", ".join(f"{'select' if source is None else mux.flops[source]['name']} to "
                                       f"{mux.flops[reader]['name']}" for reader, source in explorers[0][0].wires))

    failed = False
    traces = []
    for explorer, title in explorers:
        result = explore(explorer, arguments.limit, started + arguments.seconds)
        lines += ["", f"== {title}"]
        if result is None:
            lines += [f"FAIL undecided: more than {arguments.limit} states or {arguments.seconds} s", "",
                      "verdict: undecided"]
            Path(arguments.report).write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
            return 1
        parents, first = result
        lines.append(f"states {len(parents)}, {time.time() - started:.1f} s")
        for key, text in PROPERTIES:
            lines.append(f"{'FAIL' if key in first else 'PASS'} {key}: {text}")
        for key, (fault, state, last) in first.items():
            failed = True
            traces += ["", f"shortest trace for {key} with {title}: {fault}"] + trace(explorer, parents, state, last)
    lines += traces + ["", f"verdict: {'fail' if failed else 'pass'}"]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("==", "PASS", "FAIL", "states", "rate mux")):
            print(line)
    print(lines[-1])
    if arguments.expect == "fail":
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

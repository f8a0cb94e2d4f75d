#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

from gate_netlist import (MASK, WIDTH, Instance, NetlistError, Signatures, random_leaf, read_liberty, read_netlist,
                          register_name)

TIES = {0: ("sg13g2_tielo", "L_LO"), MASK: ("sg13g2_tiehi", "L_HI")}


def tcl_word(name):
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", name):
        return name
    if re.search(r"[{}\\\s]", name):
        raise NetlistError(f"name {name!r} can't be written as a Tcl word")
    return "{" + name + "}"


def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            depth = 0
            for end in range(index, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            if depth:
                raise NetlistError(f"unbalanced braces in {line!r}")
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def read_edits(path):
    """An edit list in the form that --tcl writes, as cells, nets and connections."""
    cells = []
    nets = []
    connections = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        if words[0] == "eco_cell" and len(words) == 3:
            cells.append((words[1], words[2]))
        elif words[0] == "eco_net" and len(words) == 2:
            nets.append(words[1])
        elif words[0] == "eco_connect" and len(words) == 4:
            reference = tuple(tcl_words(words[3]))
            if not reference or reference[0] not in ("net", "driver", "port"):
                raise NetlistError(f"{path}:{number}: a reference is a net, a driver or a port")
            connections.append((words[1], words[2], reference))
        else:
            raise NetlistError(f"{path}:{number}: can't read {line!r}")
    return cells, nets, connections


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def is_register(instance):
    return instance.cell.sequential or instance.cell.macro


def is_buffer(instance):
    outputs = instance.cell.outputs()
    inputs = instance.cell.inputs()
    return (len(inputs) == 1 and len(outputs) == 1 and outputs[0].function is not None
            and outputs[0].function.text.strip() == inputs[0].name)


def mismatches(reference, reference_values, netlist, values):
    registers = netlist.registers()
    compared = 0
    differ = []
    for key, instance in sorted(reference.registers().items()):
        found = registers.get(key)
        if found is None:
            differ.append(f"{key} is missing")
            continue
        for pin in instance.cell.inputs():
            net = instance.pins.get(pin.name)
            if net is None:
                continue
            compared += 1
            there = found.pins.get(pin.name)
            if there is None or values(there) != reference_values(net):
                differ.append(f"{key}/{pin.name}")
    for port, direction in sorted(reference.ports.items()):
        if direction == "output":
            compared += 1
            if port not in netlist.ports or values(port) != reference_values(port):
                differ.append(f"port {port}")
    return compared, differ


class Eco:
    def __init__(self, library, old, new, layout):
        self.library = library
        self.old = old
        self.new = new
        self.layout = layout
        self.leaf = random_leaf()
        self.old_values = Signatures(old, self.leaf)
        self.new_values = Signatures(new, self.leaf)
        self.layout_values = Signatures(layout, self.leaf)
        for values in (self.old_values, self.new_values, self.layout_values):
            values.all()
        self.old_registers = old.registers()
        self.new_registers = new.registers()
        self.layout_registers = layout.registers()
        # Signals are reused from the routed netlist by their values, since its gate names need
        # not be those of the old netlist (a start that is itself an ECO has cells of two syntheses).
        self.by_value = {}
        for net, value in self.layout_values.values.items():
            if net in layout.drivers or layout.ports.get(net) == "input":
                self.by_value.setdefault(value, []).append(net)
        self.layout_nets = set(layout.drivers) | set(layout.loads) | set(layout.ports)

        self.cells = []
        self.nets = []
        self.connections = []
        self.references = {}
        self.copies = {}
        self.clocks = {}
        self.reused = set()
        self.removals = []
        self.count = 0

    # changed pins

    def compare(self):
        self.added = sorted(set(self.new_registers) - set(self.old_registers))
        self.removed = sorted(set(self.old_registers) - set(self.new_registers))
        self.changed = []
        self.problems = []
        for key, instance in sorted(self.new_registers.items()):
            previous = self.old_registers.get(key)
            if previous is None:
                continue
            if previous.cell.behaviour != instance.cell.behaviour:
                self.problems.append(f"{key} changes from {previous.cell.name} to {instance.cell.name}")
                continue
            for pin in instance.cell.inputs():
                net = instance.pins.get(pin.name)
                before = previous.pins.get(pin.name)
                if net is None and before is None:
                    continue
                if net is None:
                    self.problems.append(f"{key}/{pin.name} is left unconnected")
                elif before is None or self.new_values(net) != self.old_values(before):
                    self.changed.append((key, pin.name))
        for port, direction in sorted(self.new.ports.items()):
            if direction == "output" and (port not in self.old.ports
                                          or self.new_values(port) != self.old_values(port)):
                self.problems.append(f"output port {port} changes, which these edits can't express")

    # edits

    def fresh(self):
        while True:
            self.count += 1
            cell = f"eco_{self.count}"
            net = f"eco_net_{self.count}"
            if cell not in self.layout.instances and net not in self.layout_nets:
                return cell, net

    def existing(self, net, value):
        if self.new.ports.get(net) == "input":
            self.reused.add(("port", net))
            return ("port", net)
        instance, pin = self.new.drivers[net]
        found = self.layout_registers.get(register_name(instance.name))
        if is_register(instance) and found is not None and register_name(instance.name) in self.old_registers:
            there = found.pins.get(pin)
            if there is not None and self.layout_values(there) == value:
                return ("driver", found.name, pin)
        candidates = []
        for layout_net in self.by_value.get(value, []):
            if self.layout.ports.get(layout_net) == "input":
                candidates.append((0, layout_net, ("port", layout_net)))
                continue
            instance, pin = self.layout.drivers[layout_net]
            if instance.name in self.removals:
                continue
            rank = 1 if instance.cell.sequential else 2 if instance.cell.macro else 4 if is_buffer(instance) else 3
            candidates.append((rank, instance.name, ("driver", instance.name, pin)))
        if not candidates:
            return None
        reference = min(candidates)[2]
        self.reused.add(reference)
        return reference

    def reference(self, net):
        value = self.new_values(net)
        if value in TIES:
            master, pin = TIES[value]
            cell, wire = self.fresh()
            self.cells.append((cell, master))
            self.nets.append(wire)
            self.connections.append((cell, pin, ("net", wire)))
            return ("net", wire)
        if net in self.references:
            return self.references[net]
        reference = self.existing(net, value)
        if reference is None:
            instance, pin = self.new.drivers[net]
            if is_register(instance):
                raise NetlistError(f"no reference for {instance.name}/{pin}")
            if instance.name not in self.copies:
                cell, wire = self.fresh()
                self.copies[instance.name] = (cell, wire)
                self.cells.append((cell, instance.cell.name))
                self.nets.append(wire)
                self.connections.append((cell, pin, ("net", wire)))
                for input_pin in instance.cell.inputs():
                    if input_pin.name in instance.pins:
                        source = self.reference(instance.pins[input_pin.name])
                        self.connections.append((cell, input_pin.name, source))
            if len(instance.cell.outputs()) != 1:
                raise NetlistError(f"can't copy {instance.cell.name}, which has several outputs")
            reference = ("net", self.copies[instance.name][1])
        self.references[net] = reference
        return reference

    def neighbours(self, start):
        group = [start]
        found = []
        for instance in group:
            directions = {"input": "back", "output": "forward"}
            steps = [(net, directions[instance.cell.pins[pin].direction]) for pin, net in instance.pins.items()
                     if pin not in instance.cell.clock_pins]
            seen = set()
            while steps:
                net, direction = steps.pop()
                if (net, direction) in seen:
                    continue
                seen.add((net, direction))
                if direction == "forward":
                    ends = self.new.loads.get(net, [])
                else:
                    ends = [self.new.drivers[net]] if net in self.new.drivers else []
                for other, pin in ends:
                    if other is None or other is instance:
                        continue
                    if not is_register(other):
                        side = "output" if direction == "forward" else "input"
                        steps.extend((wire, direction) for name, wire in other.pins.items()
                                     if other.cell.pins[name].direction == side)
                        continue
                    key = register_name(other.name)
                    if key in self.added:
                        if other not in group:
                            group.append(other)
                    elif key not in found:
                        found.append(key)
        return found

    def clock_source(self, instance, pin):
        value = self.new_values(instance.pins[pin])
        near = self.neighbours(instance)
        for key in near + sorted(set(self.old_registers) - set(near)):
            candidate = self.new_registers.get(key)
            found = self.layout_registers.get(key)
            if candidate is None or found is None or candidate.cell.macro or len(candidate.cell.clock_pins) != 1:
                continue
            clock = next(iter(candidate.cell.clock_pins))
            there = found.pins.get(clock)
            if candidate.pins.get(clock) is None or there is None:
                continue
            if self.new_values(candidate.pins[clock]) == value and self.layout_values(there) == value:
                self.clocks[instance.name] = (found.name, key in near)
                return ("clock", found.name)
        raise NetlistError(f"no existing register shares the clock of {instance.name}/{pin}")

    def build(self):
        for key in self.removed:
            found = self.layout_registers.get(key)
            if found is None:
                continue
            if found.cell.macro:
                raise NetlistError(f"the new netlist drops the macro {found.name}, which these edits can't remove")
            self.removals.append(found.name)
        registers = [self.new_registers[key] for key in self.added]
        for instance in registers:
            self.cells.append((instance.name, instance.cell.name))
            for pin in instance.cell.outputs():
                net = instance.pins.get(pin.name)
                if net is None:
                    continue
                wire = register_name(instance.name)
                if pin.name != "Q" or wire in self.layout_nets or wire in self.nets:
                    wire = self.fresh()[1]
                self.nets.append(wire)
                self.connections.append((instance.name, pin.name, ("net", wire)))
                self.references[net] = ("net", wire)
        for instance in registers:
            for pin in instance.cell.inputs():
                if pin.name in instance.pins:
                    self.connections.append((instance.name, pin.name, self.source(instance, pin.name)))
        for key, pin in self.changed:
            found = self.layout_registers.get(key)
            if found is None:
                raise NetlistError(f"register {key} is not in the routed netlist")
            if pin not in found.cell.pins:
                raise NetlistError(f"{found.name} ({found.cell.name}) has no pin {pin}")
            self.connections.append((found.name, pin, self.source(self.new_registers[key], pin)))

    def take(self, path):
        """A hand-written edit list in place of the cones, checked like them."""
        self.cells, self.nets, connections = read_edits(path)
        if self.added or self.removed:
            raise NetlistError("a hand-written edit list takes no new or removed register")
        for cell, master in self.cells:
            if master not in self.library:
                raise NetlistError(f"{path}: no cell {master} in the libraries")
            if cell in self.layout.instances:
                raise NetlistError(f"{path}: new cell {cell} exists in the routed netlist")
        for net in self.nets:
            if net in self.layout_nets:
                raise NetlistError(f"{path}: new net {net} exists in the routed netlist")
        cells = {cell for cell, _ in self.cells}
        for instance, pin, reference in connections:
            if instance not in cells and instance not in self.layout.instances:
                raise NetlistError(f"{path}: no cell {instance}")
            if reference[0] == "driver" and reference[1] not in self.layout.instances:
                raise NetlistError(f"{path}: no driver {reference[1]}")
            if reference[0] == "net" and reference[1] not in self.nets:
                raise NetlistError(f"{path}: net {reference[1]} is not a new net")
            if reference[0] in ("driver", "port"):
                self.reused.add(reference)
        self.connections = connections
        changed = {(register_name(instance), pin) for instance, pin, _ in connections}
        for key, pin in self.changed:
            if (key, pin) not in changed:
                self.problems.append(f"{key}/{pin} changes, and the edit list leaves it")

    def source(self, instance, pin):
        if pin in instance.cell.clock_pins:
            return self.clock_source(instance, pin)
        return self.reference(instance.pins[pin])

    # check on the routed netlist

    def check(self):
        layout = self.layout
        before = mismatches(self.old, self.old_values, layout, self.layout_values)
        # a removed register's outputs read as fresh inputs, so that any reader left on them differs
        for name in self.removals:
            removed = layout.instances.pop(name)
            for pin in removed.cell.outputs():
                if pin.name in removed.pins:
                    layout.ports[removed.pins[pin.name]] = "input"
        for cell, master in self.cells:
            if cell in layout.instances:
                raise NetlistError(f"new cell {cell} already exists")
            layout.instances[cell] = Instance(cell, self.library[master])
        for instance, pin, reference in self.connections:
            kind = reference[0]
            if kind == "port":
                net = reference[1]
            elif kind == "driver":
                net = layout.instances[reference[1]].pins[reference[2]]
            elif kind == "clock":
                register = layout.instances[reference[1]]
                net = register.pins[next(iter(register.cell.clock_pins))]
            else:
                net = reference[1]
            layout.instances[instance].pins[pin] = net
        layout.index()
        values = Signatures(layout, self.leaf)
        values.all()
        return before, mismatches(self.new, self.new_values, layout, values)

    @staticmethod
    def failures(before, after):
        return [name for name in after[1] if name not in before[1]]

    # output

    def tcl(self, stream, paths):
        origin = f" and the edit list {paths.edits}" if paths.edits else ""
        stream.write(f"# generated by scripts/eco_cones.py from {paths.new} against {paths.old} "
                     f"and {paths.layout}{origin}, do not edit\n")
        for cell, master in self.cells:
            stream.write(f"eco_cell {tcl_word(cell)} {master}\n")
        for net in self.nets:
            stream.write(f"eco_net {tcl_word(net)}\n")
        for instance, pin, reference in self.connections:
            words = " ".join(tcl_word(word) for word in reference)
            stream.write(f"eco_connect {tcl_word(instance)} {tcl_word(pin)} {{{words}}}\n")
        for name in self.removals:
            stream.write(f"eco_remove {tcl_word(name)}\n")

    def report(self, stream, paths, seconds, before, after):
        write = stream.write
        write(f"ECO edits of {paths.new} against {paths.old}, routed netlist {paths.layout}\n")
        if paths.edits:
            write(f"The edits are those of {paths.edits}, written by hand.\n")
        write("\n")

        groups = {}
        for key, pin in self.changed:
            groups.setdefault(pattern(key), {}).setdefault(key, []).append(pin)
        write(f"Changed pins of existing registers: {len(self.changed)} on "
              f"{len({key for key, _ in self.changed})} registers\n")
        for name, members in sorted(groups.items()):
            pins = sorted({pin for found in members.values() for pin in found})
            count = f" ({len(members)})" if len(members) > 1 else ""
            write(f"  {name}{count}: {' '.join(pins)}\n")

        write(f"\nNew registers: {len(self.added) or 'none'}\n")
        for key in self.added:
            instance = self.new_registers[key]
            clock, near = self.clocks.get(instance.name, ("-", False))
            where = "a neighbour" if near else "no neighbour"
            write(f"  {key} ({instance.cell.name}), clock leaf of {clock} ({where})\n")

        write(f"\nOld registers absent from the new netlist, to be removed: {len(self.removed) or 'none'}\n")
        for key in self.removed:
            found = self.layout_registers.get(key)
            write(f"  {key}" + ("" if found else ", not in the routed netlist") + "\n")

        registers = {self.new_registers[key].name for key in self.added}
        added = [(cell, master) for cell, master in self.cells if cell not in registers]
        write(f"\nCells to be added: {len(self.cells)} "
              f"({len(self.added)} registers, {len(added)} gates and tie cells)\n")
        for master, count in sorted(Counter(master for _, master in self.cells).items()):
            write(f"  {master}: {count}\n")
        copies = {cell: name for name, (cell, _) in self.copies.items()}
        for cell, master in added:
            origin = f", copy of {copies[cell]}" if cell in copies else ""
            write(f"  {cell} {master}{origin}\n")

        write(f"\nExisting drivers and ports used: {len(self.reused)}\n")
        for reference in sorted(self.reused):
            write(f"  {' '.join(reference)}\n")

        write(f"\nCheck by random simulation ({WIDTH} patterns) of the routed netlist, where a difference found before\n"
              "the edits is not counted after them\n")
        write(f"  before the edits, against {paths.old}: {before[0]} register pins and outputs, "
              f"{len(before[1])} differ\n")
        for name in before[1]:
            write(f"    {name}\n")
        write(f"  after the edits, against {paths.new}: {after[0]} register pins and outputs, "
              f"{len(after[1])} differ, {len(self.failures(before, after))} of them not before\n")
        for name in self.failures(before, after):
            write(f"    {name}\n")

        if self.problems:
            write("\nProblems\n")
            for problem in self.problems:
                write(f"  {problem}\n")
        write(f"\nRun time {seconds:.1f} s\n")


def main():
    parser = argparse.ArgumentParser(description="Edit list of a functional ECO on a routed netlist.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist with the change")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", help="hand-written edit list, checked in place of the cones")
    arguments = parser.parse_args()
    start = time.time()
    try:
        library = read_liberty(arguments.lib)
        eco = Eco(library, read_netlist(arguments.old, library), read_netlist(arguments.new, library),
                  read_netlist(arguments.layout, library))
        eco.compare()
        if arguments.edits:
            eco.take(arguments.edits)
        else:
            eco.build()
        before, after = eco.check()
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    with open(arguments.tcl, "w") as stream:
        eco.tcl(stream, arguments)
    with open(arguments.report, "w") as stream:
        eco.report(stream, arguments, time.time() - start, before, after)
    failures = eco.failures(before, after)
    failed = eco.problems or failures
    print(f"eco_cones: {len(eco.changed)} changed pins, {len(eco.added)} new registers, "
          f"{len(eco.cells)} new cells, {len(failures)} pins differ from the new netlist after the edits"
          + (", see the report" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

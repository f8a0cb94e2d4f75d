#!/usr/bin/env python3
import argparse
import re
import sys
import time

from gate_netlist import NetlistError, Signatures, random_leaf, read_liberty, read_netlist, register_name

DOMAINS = {"clk_sys": "system", "clk_fs": "sample", "clk_fs2": "sample", "clk_scan": "scan"}
OWN_RESETS = {"system": "rst_sys_n", "sample": "rst_smp_n"}
FUNCTIONAL = {"scan_mode": 0, "scan_en": 0}
SAMPLED_TABLE = "Registers sampled at memory controls"
CONTROL_PIN = re.compile(r"[AB]_(?:MEN|WEN|REN|ADDR\[\d+\])")


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def summary(names):
    ports = sorted(name for name in names if name.startswith("port "))
    modules = {}
    for name in names - set(ports):
        modules.setdefault(name.split(".")[0], set()).add(name.rpartition(".")[0] or name)
    found = []
    for top, paths in sorted(modules.items()):
        found += [f"{top}.*"] if len(paths) > 2 else [f"{path}.*" for path in sorted(paths)]
    return ", ".join(ports + found)


def reason_table(path, title):
    with open(path) as stream:
        lines = stream.read().splitlines()
    underlines = []
    headings = []
    tables = []
    for number, line in enumerate(lines):
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1+", following) and len(following) >= len(line):
            if following[0] not in underlines:
                underlines.append(following[0])
            level = underlines.index(following[0])
            headings = headings[:level] + [line.strip()]
            continue
        if line.strip() != f".. list-table:: {title}" or not any("reset" in heading.lower() for heading in headings):
            continue
        rows = []
        for body in lines[number + 1:]:
            if body.strip() and not body.startswith(" "):
                break
            text = body.strip()
            if not text or text.startswith(":"):
                continue
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif rows:
                rows[-1][-1] += " " + text
        tables.append(rows)

    for rows in tables:
        header = [cell.lower() for cell in rows[0]] if rows else []
        if "registers" in header and "reason" in header:
            registers = header.index("registers")
            reason = header.index("reason")
            found = []
            for row in rows[1:]:
                if len(row) != len(header):
                    raise NetlistError(f"{path}: a row of the reset table has {len(row)} cells, not {len(header)}")
                patterns = re.findall(r"``([^`]+)``", row[registers])
                expressions = [re.compile(".*".join(re.escape(part) for part in item.split("*")))
                               for item in patterns]
                found.append((", ".join(patterns), expressions, row[reason]))
            return found
    raise NetlistError(f"{path}: no table '{title}' of registers and reasons in a reset section")


def mapping(items, default):
    if not items:
        return dict(default)
    found = {}
    for item in items:
        key, equals, value = item.partition("=")
        if not equals or not key or not value:
            raise NetlistError(f"expected NAME=VALUE, found {item!r}")
        found[key] = value
    return found


def pin_summary(pins):
    macros = {}
    for macro, pin in pins:
        macros.setdefault(macro, []).append(pattern(pin))
    by_pins = {}
    for macro, names in sorted(macros.items()):
        ordered = tuple(sorted(set(names), key=lambda name: (name[0], "MWRA".index(name[2]))))
        by_pins.setdefault(ordered, []).append(macro)
    return "; ".join(f"{', '.join(names)} of {', '.join(found)}" for names, found in sorted(by_pins.items()))


class Crossings:
    def __init__(self, netlist, domains=None, own_resets=None):
        self.netlist = netlist
        self.domains = domains or DOMAINS
        self.own_resets = own_resets or OWN_RESETS
        self.values = Signatures(netlist, random_leaf(), fixed=FUNCTIONAL)
        self.values.all()
        self.arcs_found = {}
        self.clock_memo = {}
        self.reset_memo = {}
        self.registers = netlist.registers()

    def arcs(self, instance, pin):
        key = (instance.name, pin)
        if key not in self.arcs_found:
            function = instance.cell.pins[pin].function
            self.arcs_found[key] = [name for name in instance.cell.depends(pin)
                                    if self.values.sensitive(instance, function, name)]
        return self.arcs_found[key]

    def trace(self, net, memo, step):
        net = self.netlist.aliases.get(net, net)
        if net in memo:
            if memo[net] is None:
                raise NetlistError(f"{self.netlist.path}: net {net} reaches itself through a clear or clock pin")
            return memo[net]
        memo[net] = None
        found = set()
        if self.netlist.ports.get(net) == "input":
            if net not in FUNCTIONAL:
                found.add(net)
        elif net in self.netlist.drivers:
            instance, pin = self.netlist.drivers[net]
            for name in step(instance, pin):
                if name in instance.pins:
                    found |= self.trace(instance.pins[name], memo, step)
        memo[net] = frozenset(found)
        return memo[net]

    def clock_step(self, instance, pin):
        if instance.cell.macro:
            return []
        if instance.cell.sequential:
            return [name for name in self.arcs(instance, pin) if name in instance.cell.clock_pins]
        return self.arcs(instance, pin)

    def reset_step(self, instance, pin):
        if instance.cell.macro:
            return []
        if instance.cell.sequential:
            return sorted(instance.cell.async_pins)
        return self.arcs(instance, pin)

    def domain(self, instance):
        ports = set()
        for pin in instance.cell.clock_pins:
            if pin in instance.pins:
                ports |= self.trace(instance.pins[pin], self.clock_memo, self.clock_step)
        names = sorted({self.domains.get(port, port) for port in ports})
        return "+".join(names) if names else "none"

    def resets(self, instance):
        found = set()
        if instance.cell.sequential:
            for pin in instance.cell.async_pins:
                if pin in instance.pins:
                    found |= self.trace(instance.pins[pin], self.reset_memo, self.reset_step)
        return frozenset(found)

    def feeds(self, instance):
        ends = set()
        nets = [net for pin, net in instance.pins.items() if instance.cell.pins[pin].direction == "output"]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                ends.add(("port", net))
            for other, pin in self.netlist.loads.get(net, []):
                if other is None:
                    ends.add(("port", pin))
                elif other.cell.sequential or other.cell.macro:
                    data = other.cell.next_state
                    if data is None or pin not in data.variables or self.values.sensitive(other, data, pin):
                        ends.add(("register", register_name(other.name)))
                else:
                    nets.extend(other.pins[output.name] for output in other.cell.outputs()
                                if output.name in other.pins and pin in self.arcs(other, output.name))
        return ends

    def sources(self, net, memo):
        net = self.netlist.aliases.get(net, net)
        if net in memo:
            if memo[net] is None:
                raise NetlistError(f"{self.netlist.path}: combinational loop through {net}")
            return memo[net]
        memo[net] = None
        found = set()
        if self.netlist.ports.get(net) == "input":
            if net not in FUNCTIONAL:
                found.add(("port", net))
        elif net in self.netlist.drivers:
            instance, pin = self.netlist.drivers[net]
            if instance.cell.sequential or instance.cell.macro:
                found.add(("register", register_name(instance.name)))
            else:
                for name in self.arcs(instance, pin):
                    if name in instance.pins:
                        found |= self.sources(instance.pins[name], memo)
        memo[net] = frozenset(found)
        return memo[net]

    def memory_listing(self, reset_ports):
        memo = {}
        reached = {}
        memories = 0
        for key, instance in sorted(self.registers.items()):
            pins = sorted(pin for pin in instance.pins if CONTROL_PIN.fullmatch(pin))
            if not instance.cell.macro or not pins:
                continue
            memories += 1
            for pin in pins:
                for source in self.sources(instance.pins[pin], memo):
                    reached.setdefault(source, set()).add((key, pin))
        if not memories:
            raise NetlistError(f"{self.netlist.path}: no memory with MEN, WEN, REN or ADDR pins")

        behaviour = {key: self.resets(instance) for key, instance in self.registers.items()}
        reset_ports = set(reset_ports).union(*behaviour.values())

        # a register without a clear of its own, or cleared at an edge, is followed to what it samples
        sampled = {}
        samplers = {}
        for (kind, name), pins in reached.items():
            instance = self.registers[name] if kind == "register" else None
            if instance is None or instance.cell.macro or behaviour[name]:
                continue
            for source in self.samples(instance, memo):
                sampled.setdefault(source, set()).update(pins)
                samplers.setdefault(source, set()).add(name)

        found = []
        blocks = set()
        for listing in (reached, sampled):
            entries = []
            for (kind, name), pins in sorted(listing.items()):
                if kind == "port":
                    if name in reset_ports:
                        entries.append((f"port {name}", "", [name], pins))
                    continue
                instance = self.registers[name]
                if instance.cell.macro:
                    blocks.add(name)
                elif behaviour[name]:
                    entries.append((name, self.domain(instance), sorted(behaviour[name]), pins))
            found.append(entries)
        by_name = {(f"port {name}" if kind == "port" else name): names for (kind, name), names in samplers.items()}
        return memories, found[0], found[1], by_name, sorted(blocks)

    def samples(self, instance, memo):
        data = instance.cell.next_state
        if data is None:
            raise NetlistError(f"{self.netlist.path}: no next-state function to follow for {instance.name} "
                               f"({instance.cell.name})")
        found = set()
        for pin in sorted(data.variables):
            if pin in instance.pins and pin not in instance.cell.clock_pins | instance.cell.async_pins \
                    and self.values.sensitive(instance, data, pin):
                found |= self.sources(instance.pins[pin], memo)
        return found

    def listing(self):
        behaviour = {key: self.resets(instance) for key, instance in self.registers.items()}
        entries = []
        for key, instance in sorted(self.registers.items()):
            if not behaviour[key]:
                continue
            domain = self.domain(instance)
            foreign = behaviour[key] - {self.own_resets.get(domain)}
            if not foreign:
                continue
            fed = set()
            for kind, name in self.feeds(instance):
                if kind == "port":
                    fed.add(f"port {pattern(name)}")
                elif behaviour[name] != behaviour[key]:
                    fed.add(pattern(name))
            entries.append((key, domain, sorted(foreign), fed))
        return entries


def grouped(entries, reasons, samplers=None):
    groups = {}
    for key, domain, resets, fed in entries:
        matching = (row for row in reasons if any(item.fullmatch(key) for item in row[1]))
        reason = next(matching, None) if domain else None
        prefix, _, leaf = pattern(key).rpartition(".")
        group = groups.setdefault((prefix, domain, tuple(resets), reason[0] if reason else ""),
                                  {"leaves": [], "count": 0, "fed": set(), "reason": reason, "samplers": set()})
        if leaf not in group["leaves"]:
            group["leaves"].append(leaf)
        group["count"] += 1
        group["fed"] |= fed
        group["samplers"] |= {pattern(name) for name in (samplers or {}).get(key, ())}
    return groups


def verdict(group):
    if group["reason"]:
        print(f"  explained ({group['reason'][0]}): {group['reason'][2]}")
        return 0
    print("  unexplained")
    return group["count"]


def main():
    parser = argparse.ArgumentParser(description="Registers cleared or set by a reset of another domain, "
                                                 "registers cleared or set at once that drive a memory's controls, "
                                                 "and those that the other registers at a memory's controls sample.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--reasons", help="specification whose reset section gives the reasons")
    parser.add_argument("--domain", action="append", metavar="CLOCK=DOMAIN",
                        help="clock port and its domain, repeatable (default: the top's clocks)")
    parser.add_argument("--reset", action="append", metavar="DOMAIN=PORT",
                        help="domain and its own reset port, repeatable (default: the top's resets)")
    arguments = parser.parse_args()
    start = time.time()
    try:
        domains = mapping(arguments.domain, DOMAINS)
        own_resets = mapping(arguments.reset, OWN_RESETS)
        reasons = reason_table(arguments.reasons, "Reset crossings") if arguments.reasons else []
        sampled_reasons = reason_table(arguments.reasons, SAMPLED_TABLE) if arguments.reasons else []
        library = read_liberty(arguments.lib)
        crossings = Crossings(read_netlist(arguments.netlist, library), domains, own_resets)
        entries = crossings.listing()
        memories, controls, sampled, samplers, blocks = crossings.memory_listing(own_resets.values())
    except (NetlistError, OSError) as error:
        print(f"reset_crossings: {error}", file=sys.stderr)
        return 1

    groups = grouped(entries, reasons)
    print(f"Reset crossings in {arguments.netlist} (scan_mode and scan_en held at 0)")
    unexplained = 0
    for (prefix, domain, foreign, _), group in sorted(groups.items()):
        leaves = group["leaves"]
        names = leaves[0] if len(leaves) == 1 else "{" + ", ".join(leaves) + "}"
        print(f"\n{prefix + '.' if prefix else ''}{names} ({group['count']})")
        print(f"  {domain} domain, foreign reset {' and '.join(foreign)}")
        print(f"  feeds {summary(group['fed']) or 'only registers of the same reset behaviour'}")
        unexplained += verdict(group)
    print(f"\n{len(entries)} registers in {len(groups)} groups, {unexplained} unexplained, "
          f"{time.time() - start:.1f} s")

    # memory controls
    groups = grouped(controls, reasons)
    print(f"\nMemory controls in {arguments.netlist} (scan_mode and scan_en held at 0)")
    print("Registers that a reset port clears or sets at once, and reset ports themselves, that reach a")
    print("memory's MEN, WEN, REN or ADDR pins through logic alone. DIN and BM carry data and are left out.")
    print("Clock pins are not traced, so a register behind a clock gate whose enable a reset clears at once")
    print("is not listed.")
    if blocks:
        print(f"Outputs of {', '.join(blocks)} reach these pins too, and are not traced into.")
    registers = 0
    control_unexplained = 0
    for (prefix, domain, resets, _), group in sorted(groups.items()):
        leaves = group["leaves"]
        names = leaves[0] if len(leaves) == 1 else "{" + ", ".join(leaves) + "}"
        print(f"\n{prefix + '.' if prefix else ''}{names} ({group['count']})")
        if domain:
            registers += group["count"]
            print(f"  {domain} domain, cleared or set at once by {' and '.join(resets)}")
        else:
            print("  reset port")
        print(f"  reaches {pin_summary(group['fed'])}")
        control_unexplained += verdict(group)
    print(f"\n{registers} registers and {len(controls) - registers} reset ports in {len(groups)} groups reach the "
          f"controls of {memories} memories, {control_unexplained} unexplained, {time.time() - start:.1f} s")

    # what the other registers at those pins sample
    groups = grouped(sampled, sampled_reasons, samplers)
    print(f"\nRegisters sampled by memory controls in {arguments.netlist} (scan_mode and scan_en held at 0)")
    print("Registers that a reset port clears or sets at once, and reset ports themselves, at the data inputs")
    print("of a register that reaches a memory's MEN, WEN, REN or ADDR pins through logic alone and has no")
    print("clear of its own or takes the reset only at an edge. Clock pins are not traced here either.")
    registers = 0
    sampled_unexplained = 0
    for (prefix, domain, resets, _), group in sorted(groups.items()):
        leaves = group["leaves"]
        names = leaves[0] if len(leaves) == 1 else "{" + ", ".join(leaves) + "}"
        print(f"\n{prefix + '.' if prefix else ''}{names} ({group['count']})")
        if domain:
            registers += group["count"]
            print(f"  {domain} domain, cleared or set at once by {' and '.join(resets)}")
        else:
            print("  reset port")
        print(f"  sampled by {', '.join(sorted(group['samplers']))}")
        print(f"  which reach {pin_summary(group['fed'])}")
        sampled_unexplained += verdict(group)
    print(f"\n{registers} registers and {len(sampled) - registers} reset ports in {len(groups)} groups are sampled by "
          f"memory controls, {sampled_unexplained} unexplained, {time.time() - start:.1f} s")
    return 1 if unexplained or control_unexplained or sampled_unexplained else 0


if __name__ == "__main__":
    sys.exit(main())

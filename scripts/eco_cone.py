#!/usr/bin/env python3
"""Bounds an ECO from two syntheses of the same top, before and after an RTL change.

Registers, latches, clock gates and macros cut the logic. Their outputs and
the top's inputs get the same random values in both netlists (matched by
instance and port name), and every combinational cell is evaluated on
2**20 vectors at once. A register whose inputs differ on any vector, or
that exists in one netlist only, is changed. Its fan-in cone back to the
cut points is what a cone-copying ECO would add (new netlist) and remove
(old netlist); the bounds are those cone sizes.
"""
import argparse
import random
import re
import sys
from collections import defaultdict

VECTORS = 1 << 20
MASK = (1 << VECTORS) - 1


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist before the change")
    parser.add_argument("new", help="synthesized netlist after the change")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file of the cells and macros, repeated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", help="file for the changed registers and their cones")
    return parser.parse_args()


def fail(message):
    print(f"ECO CONE FAILED: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
            continue
        if name is None:
            continue
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells[name]["sequential"] = True
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "input":
                cells[name]["inputs"].append(pin)
            elif match.group(1) == "output":
                cells[name]["outputs"][pin] = None
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin in cells[name]["outputs"]:
            cells[name]["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    statements = [s.strip() for s in body.split(";") if s.strip()]
    inputs = []
    widths = {}
    instances = {}
    aliases = []
    for statement in statements:
        words = statement.split()
        if words[0] in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed declaration in {path}: {statement[:80]}")
            kind, _, high, low, name = match.groups()
            if kind == "input":
                if high is None:
                    inputs.append(name)
                else:
                    inputs += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            if high is not None:
                widths[name] = (int(high), int(low))
        elif words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed assign in {path}: {statement[:80]}")
            aliases.append((match.group(1), match.group(2)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S):
                pins[pin] = net
            instances[clean(name)] = (master, pins)
    return inputs, widths, instances, aliases


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_concatenation(expression[1:-1]):
            result += bits(part, widths)
        return result
    match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
    if match:
        width, base, value = int(match.group(1)), match.group(2), match.group(3)
        number = int(value, 2 if base == "b" else 16)
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = clean(expression)
    match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths and not re.search(r"\[\d+\]$", name):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character in "{"
        depth -= character in "}"
        current += character
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, cells):
        inputs, widths, instances, aliases = read_netlist(path)
        self.parent = {}
        for left, right in aliases:
            left_bits, right_bits = bits(left, widths), bits(right, widths)
            if len(left_bits) != len(right_bits):
                fail(f"assign of unequal widths in {path}: {left} = {right}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)
        self.inputs = [self.find(name) for name in inputs]
        self.cells = {}
        self.cuts = {}
        self.output_names = {}
        self.driver = {}
        for name, (master, pins) in instances.items():
            library = cells.get(master)
            if library is None:
                fail(f"no Liberty cell {master} for {name}")
            connected = {}
            for pin, net in pins.items():
                pin_bits = bits(net, widths) if net else []
                if len(pin_bits) == 1:
                    connected[pin] = self.find(pin_bits[0])
                for index, bit in enumerate(reversed(pin_bits) if len(pin_bits) > 1 else []):
                    connected[f"{pin}[{index}]"] = self.find(bit)
            if library["sequential"] or None in library["outputs"].values():
                outputs = [clean(pins[pin]) for pin in library["outputs"] if pins.get(pin)]
                self.output_names[name] = outputs[0] if outputs else None
                self.cuts[name] = (master, connected, library)
                continue
            self.cells[name] = (master, connected)
            for pin in library["outputs"]:
                if pin in connected:
                    self.driver[connected[pin]] = name

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Constants win, so that a tied net reads its value.
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


def cut_pins(netlist, outputs):
    # Each cut instance's outputs (or inputs), named by instance and pin.
    named = {}
    for name, (master, connected, library) in netlist.cuts.items():
        for pin, net in connected.items():
            if (re.sub(r"\[\d+\]$", "", pin) in library["outputs"]) == outputs:
                named[(name, pin)] = net
    return named


def simulate(netlist, cells, sources):
    values = {"1'b0": 0, "1'b1": MASK}
    values.update(sources)
    compiled = {}
    order = topological(netlist, cells)
    for name in order:
        master, connected = netlist.cells[name]
        library = cells[master]
        inputs = {pin: values.get(connected.get(pin), 0) for pin in library["inputs"]}
        for pin, function in library["outputs"].items():
            if pin not in connected:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(function), key[0], "eval")
            values[connected[pin]] = eval(compiled[key], {}, {"v": inputs}) & MASK
    return values


def topological(netlist, cells):
    order, state = [], {}
    for start in netlist.cells:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            master, connected = netlist.cells[name]
            for pin in cells[master]["inputs"]:
                driver = netlist.driver.get(connected.get(pin))
                if driver and not state.get(driver):
                    stack.append((driver, False))
    return order


def cone(netlist, cells, nets):
    members, seen_nets, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = netlist.driver.get(net)
        if driver and driver not in members:
            members.add(driver)
            master, connected = netlist.cells[driver]
            stack += [connected[pin] for pin in cells[master]["inputs"] if pin in connected]
    return members, seen_nets


def main():
    options = arguments()
    cells = {}
    for path in options.liberty:
        cells.update(read_liberty(path))
    if not cells:
        fail("no cells in the Liberty files")
    old, new = Netlist(options.old, cells), Netlist(options.new, cells)

    # A register that synthesis named in one netlist only is matched by its
    # output net.
    by_output = {new.output_names[name]: name for name in set(new.cuts) - set(old.cuts) if new.output_names[name]}
    for name in sorted(set(old.cuts) - set(new.cuts)):
        match = by_output.get(old.output_names[name])
        if match and match not in old.cuts:
            new.cuts[name] = new.cuts.pop(match)

    # SHARED RANDOM SOURCES
    generator = random.Random(options.seed)
    old_sources, new_sources = {}, {}
    old_outputs, new_outputs = cut_pins(old, True), cut_pins(new, True)
    for name in sorted(set(old.inputs) | set(new.inputs) | set(old_outputs) | set(new_outputs), key=str):
        value = generator.getrandbits(VECTORS)
        if name in old.inputs:
            old_sources[name] = value
        if name in old_outputs:
            old_sources[old_outputs[name]] = value
        if name in new.inputs:
            new_sources[name] = value
        if name in new_outputs:
            new_sources[new_outputs[name]] = value
    old_values, new_values = simulate(old, cells, old_sources), simulate(new, cells, new_sources)

    # CHANGED CUT INPUTS
    old_inputs, new_inputs = cut_pins(old, False), cut_pins(new, False)
    changed = set()
    for key in sorted(set(old_inputs) | set(new_inputs)):
        if key not in old_inputs or key not in new_inputs:
            changed.add(key[0])
            continue
        if old_values.get(old_inputs[key]) != new_values.get(new_inputs[key]):
            changed.add(key[0])
    only_old = sorted(set(old.cuts) - set(new.cuts))
    only_new = sorted(set(new.cuts) - set(old.cuts))

    old_cone, old_nets = cone(old, cells, [net for (name, pin), net in old_inputs.items() if name in changed])
    new_cone, new_nets = cone(new, cells, [net for (name, pin), net in new_inputs.items() if name in changed])
    lines = [f"registers and macros: {len(old.cuts)} before, {len(new.cuts)} after, {len(only_old)} removed, {len(only_new)} added"]
    lines += [f"changed: {name}" for name in sorted(changed)]
    lines.append(f"cone before: {len(old_cone)} cells, {len(old_nets)} nets")
    lines.append(f"cone after: {len(new_cone)} cells, {len(new_nets)} nets")
    lines.append(f"bound cells_added {len(new_cone)}")
    lines.append(f"bound cells_removed {len(old_cone)}")
    lines.append(f"bound nets_rerouted {len(old_nets) + len(new_nets)}")
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
            report.write("\n".join(f"cone after: {name}" for name in sorted(new_cone)) + "\n")
    if not changed:
        fail("no changed register found")


if __name__ == "__main__":
    main()

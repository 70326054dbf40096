#!/usr/bin/env python3
"""Finds the nets of a routed netlist that carry a given function of its registers.

Registers, latches, clock gates and macros cut the logic, as in
scripts/eco_cone.py. Their outputs and the top's inputs get random values,
every combinational cell is evaluated on all vectors at once, and each net
is compared with each target: a Python expression over q("INSTANCE") (the Q
output of the one register whose name matches, * being the only wildcard),
port("NAME") and net("NAME"), with &, |, ^, ~, any_of(...) and all_of(...). A net that equals a target, or its
complement, on every vector is a match. The matches go to a Tcl file that
an ECO stage sources, as a dict from target to {net polarity driver}, the
match nearest the registers first.
"""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402

VECTORS = 1 << 14
MASK = (1 << VECTORS) - 1


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Verilog netlist without physical-only cells")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, repeated")
    parser.add_argument("--targets", required=True, help="file of NAME = EXPRESSION lines, # for comments")
    parser.add_argument("--tcl", required=True, help="file for the matches")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def fail(message):
    print(f"ECO FIND FAILED: {message}")
    sys.exit(1)


def main():
    options = arguments()
    eco_cone.VECTORS, eco_cone.MASK = VECTORS, MASK
    cells = {}
    for path in options.liberty:
        cells.update(eco_cone.read_liberty(path))
    netlist = eco_cone.Netlist(options.netlist, cells)

    # RANDOM SOURCES
    generator = random.Random(options.seed)
    sources = {}
    outputs = eco_cone.cut_pins(netlist, True)
    for name in netlist.inputs:
        sources[name] = generator.getrandbits(VECTORS)
    for key in sorted(outputs, key=str):
        sources[outputs[key]] = generator.getrandbits(VECTORS)
    values = eco_cone.simulate(netlist, cells, sources)

    # TARGETS
    # Only * is a wildcard, so that bus indices read as written.
    def q(pattern):
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [(name, pin) for (name, pin) in outputs if expression.match(name) and pin == "Q"]
        if len(found) != 1:
            fail(f"q({pattern!r}) matches {len(found)} registers")
        return values[outputs[found[0]]]

    def port(name):
        if name not in netlist.inputs:
            fail(f"no input port {name}")
        return values[name]

    def net(name):
        found = netlist.find(name)
        if found not in values:
            fail(f"no net {name}")
        return values[found]

    # Depth of each net from the cut points, so that the match nearest the
    # registers comes first.
    depth = {}
    for name in eco_cone.topological(netlist, cells):
        master, connected = netlist.cells[name]
        level = 1 + max([depth.get(connected.get(pin), 0) for pin in cells[master]["inputs"]] or [0])
        for pin in cells[master]["outputs"]:
            if pin in connected:
                depth[connected[pin]] = level

    def any_of(*values):
        result = 0
        for value in values:
            result |= value
        return result

    def all_of(*values):
        result = MASK
        for value in values:
            result &= value
        return result

    targets = []
    for line in open(options.targets):
        line = line.split("#", 1)[0].strip()
        if line:
            name, expression = line.split("=", 1)
            targets.append((name.strip(), expression.strip()))
    functions = {"q": q, "port": port, "net": net, "any_of": any_of, "all_of": all_of}

    lines = []
    with open(options.tcl, "w") as tcl:
        for name, expression in targets:
            value = eval(expression, dict(functions)) & MASK
            ones = bin(value).count("1")
            if ones < VECTORS // 100 or ones > VECTORS - VECTORS // 100:
                fail(f"target {name} is nearly constant over random vectors ({ones} of {VECTORS})")
            matches = []
            for candidate in depth:
                if values.get(candidate) == value:
                    matches.append((depth[candidate], candidate, "true"))
                elif values.get(candidate) == value ^ MASK:
                    matches.append((depth[candidate], candidate, "inverted"))
            matches.sort()
            for level, candidate, polarity in matches:
                driver = netlist.driver[candidate]
                lines.append(f"{name}: {candidate} {polarity} depth {level} driver {driver} ({netlist.cells[driver][0]})")
            if not matches:
                lines.append(f"{name}: no match")
            entries = " ".join("{%s %s %s}" % (candidate, polarity, netlist.driver[candidate]) for _, candidate, polarity in matches)
            tcl.write(f"dict set ::eco_matches {name} [list {entries}]\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

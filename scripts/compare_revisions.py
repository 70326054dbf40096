#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import next_register, odb_module  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Compares outline, pins, macros and scan chains of two revisions' databases.")
    parser.add_argument("base", help="base revision database (2_floorplan.odb, or a stitched database for the chains)")
    parser.add_argument("final", help="final revision database")
    parser.add_argument("--labels", nargs=2, default=["base", "final"], metavar=("FIRST", "SECOND"),
                        help="names of the two databases in the table, such as two releases of one revision")
    return parser.parse_args()


def read_block(odb, path):
    if not os.path.exists(path):
        print(f"REVISION COMPARISON FAILED: no database {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"REVISION COMPARISON FAILED: {path} holds no block")
        sys.exit(1)
    return chip.getBlock()


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return tuple(round(value / scale, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pins(block):
    """Every shape of every pin, as (layer, box in um), sorted."""
    shapes = {}
    for term in block.getBTerms():
        shapes[term.getName()] = sorted((box.getTechLayer().getName(),) + microns(block, box)
                                        for pin in term.getBPins() for box in pin.getBoxes())
    return shapes


def macros(block):
    placed = {}
    scale = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            placed[inst.getName()] = (inst.getMaster().getName(), round(x / scale, 3), round(y / scale, 3), inst.getOrient())
    return placed


def scan_chains(block):
    """Length of each chain from scan_in[N] that closes at scan_out[N], and None for one that doesn't."""
    lengths = {}
    for term in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", term.getName())
        if not match:
            continue
        chain, net, length, seen, state = int(match.group(1)), term.getNet(), 0, set(), "register"
        while net is not None and state == "register":
            state, inst = next_register(net, chain)
            if state != "register" or inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths[chain] = length if state == "end" and length > 0 else None
    return lengths


def describe(shapes):
    if not shapes:
        return "none"
    layer, *box = shapes[0]
    more = f" +{len(shapes) - 1}" if len(shapes) > 1 else ""
    return f"{layer} ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}){more}"


def main():
    odb = odb_module(__file__)

    options = arguments()
    base = read_block(odb, options.base)
    final = read_block(odb, options.final)
    rows = []

    # OUTLINE
    for name, method in (("die", "getDieArea"), ("core", "getCoreArea")):
        first, second = microns(base, getattr(base, method)()), microns(final, getattr(final, method)())
        rows.append((name, "({:g}, {:g}) to ({:g}, {:g})".format(*first), "({:g}, {:g}) to ({:g}, {:g})".format(*second), first == second))

    # PINS
    base_pins, final_pins = pins(base), pins(final)
    differing = [name for name in sorted(set(base_pins) | set(final_pins)) if base_pins.get(name) != final_pins.get(name)]
    unplaced = [name for name, shapes in base_pins.items() if not shapes]
    rows.append(("pins", f"{len(base_pins)}", f"{len(final_pins)}", not differing and not unplaced and len(base_pins) > 0))
    for name in differing:
        rows.append((f"  pin {name}", describe(base_pins.get(name, [])), describe(final_pins.get(name, [])), False))
    for name in unplaced:
        rows.append((f"  pin {name}", "not placed", describe(final_pins.get(name, [])), False))

    # MACROS
    base_macros, final_macros = macros(base), macros(final)
    rows.append(("macros", f"{len(base_macros)}", f"{len(final_macros)}", len(base_macros) == len(final_macros) > 0))
    for name in sorted(set(base_macros) | set(final_macros)):
        texts = ["{} ({:g}, {:g}) {}".format(*placed[name]) if name in placed else "missing" for placed in (base_macros, final_macros)]
        rows.append((f"  {name}", texts[0], texts[1], base_macros.get(name) == final_macros.get(name)))

    # SCAN CHAINS
    # The count is frozen between revisions, the lengths are not.
    base_chains, final_chains = scan_chains(base), scan_chains(final)
    closed = [sum(length is not None for length in chains.values()) for chains in (base_chains, final_chains)]
    rows.append(("scan chains", f"{closed[0]}", f"{closed[1]}",
                 closed[0] == closed[1] == len(base_chains) == len(final_chains) > 0))
    for chain in sorted(set(base_chains) | set(final_chains)):
        texts = [f"{chains[chain]} registers" if chains.get(chain) else "not closed" for chains in (base_chains, final_chains)]
        rows.append((f"  chain {chain}", texts[0], texts[1], bool(base_chains.get(chain) and final_chains.get(chain))))

    width = [max(len(row[column]) for row in rows) for column in range(3)]
    first_label, second_label = options.labels
    width[1] = max(width[1], len(first_label))
    width[2] = max(width[2], len(second_label))
    print(f"{first_label}: {options.base}\n{second_label}: {options.final}")
    print(f"{'item':<{width[0]}}  {first_label:<{width[1]}}  {second_label:<{width[2]}}  result")
    for item, first, second, same in rows:
        result = "same" if same else "DIFFERS"
        if item.startswith("  chain"):
            result = "closed" if same else "OPEN"
        print(f"{item:<{width[0]}}  {first:<{width[1]}}  {second:<{width[2]}}  {result}")
    failures = sum(not row[3] for row in rows)
    if failures:
        print(f"REVISION COMPARISON FAILED ({failures} rows differ)")
        sys.exit(1)
    print("REVISION COMPARISON PASSED")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import odb_module  # noqa: E402
from compare_revisions import scan_chains  # noqa: E402

REVISIONS = ["melrose_base", "melrose_final"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
INTERFACES = [
    (r"^m_h", "AHB-Lite manager"),
    (r"^s_h", "AHB-Lite subordinate"),
    (r"^apb_", "APB"),
    (r"^ent_", "entropy link"),
    (r"^irq", "interrupts"),
    (r"^alarm", "alarms"),
    (r"^scan_|^test_mode$", "scan"),
    (r"^(clk|rst_n|pclk|presetn)$", "clock and reset"),
]


def arguments():
    parser = argparse.ArgumentParser(description="Writes the generated tables of doc/integration.rst from a run's databases, views and sign-off reports.")
    parser.add_argument("--run", required=True, help="name of the run that made the figures, such as r07")
    parser.add_argument("--odb", nargs=2, required=True, metavar=("BASE", "FINAL"), help="closing databases")
    parser.add_argument("--report", nargs=2, required=True, metavar=("BASE", "FINAL"), help="sign-off report.json of each revision")
    parser.add_argument("--handoff", nargs=2, required=True, metavar=("BASE", "FINAL"), help="hand-off folders, for the Liberty views")
    parser.add_argument("--pins", required=True, help="reStructuredText file for the pin table")
    parser.add_argument("--figures", required=True, help="reStructuredText file for the run's figures")
    return parser.parse_args()


def table(header, rows):
    """A simple reStructuredText table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    width = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * size for size in width)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(header, width)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(size) for cell, size in zip(row, width)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# PINS
def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y1 >= die[3]:
        return "north", (x0 + x1) / 2
    if y0 <= die[1]:
        return "south", (x0 + x1) / 2
    if x0 <= die[0]:
        return "west", (y0 + y1) / 2
    return "east", (y0 + y1) / 2


def pin_groups(block):
    """Runs of pins of one bus, or single pins, in edge order, with layer, first and last centre and pitch."""
    scale = block.getDbUnitsPerMicron()
    die = [value / scale for value in (block.getDieArea().xMin(), block.getDieArea().yMin(),
                                       block.getDieArea().xMax(), block.getDieArea().yMax())]
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        box = boxes[0]
        edge, centre = edge_of([value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())], die)
        match = re.match(r"(\w+)\[(\d+)\]$", term.getName())
        bus, bit = (match.group(1), int(match.group(2))) if match else (term.getName(), None)
        width = (box.xMax() - box.xMin()) / scale
        height = (box.yMax() - box.yMin()) / scale
        pins.append((edge, centre, bus, bit, box.getTechLayer().getName(), term.getIoType().lower(), width, height))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
    groups = []
    for pin in pins:
        last = groups[-1] if groups else None
        if last and last["edge"] == pin[0] and last["bus"] == pin[2] and pin[3] is not None \
                and last["bits"][-1] is not None and abs(pin[3] - last["bits"][-1]) == 1 \
                and (len(last["centres"]) == 1 or abs((pin[1] - last["centres"][-1]) - last["pitch"]) < 0.005):
            last["pitch"] = pin[1] - last["centres"][-1]
            last["centres"].append(pin[1])
            last["bits"].append(pin[3])
            continue
        groups.append({"edge": pin[0], "bus": pin[2], "bits": [pin[3]], "centres": [pin[1]], "pitch": 0.0,
                       "layer": pin[4], "direction": pin[5], "size": (pin[6], pin[7])})
    return groups


def pin_table(block, run):
    groups = pin_groups(block)
    rows = []
    for group in groups:
        bits = group["bits"]
        name = group["bus"] if bits[0] is None else (f"{group['bus']}[{bits[0]}]" if len(bits) == 1
                                                     else f"{group['bus']}[{bits[0]}:{bits[-1]}]")
        interface = next((label for pattern, label in INTERFACES if re.match(pattern, group["bus"])), "")
        span = f"{group['centres'][0]:.2f}" if len(bits) == 1 else f"{group['centres'][0]:.2f} to {group['centres'][-1]:.2f}"
        pitch = f"{abs(group['pitch']):.2f}" if len(bits) > 1 else ""
        rows.append([group["edge"], f"``{name}``", group["direction"], interface, group["layer"], span, pitch])
    sizes = sorted({group["size"] for group in groups})
    counts = {}
    for group in groups:
        counts[group["edge"]] = counts.get(group["edge"], 0) + len(group["bits"])
    text = [".. Generated by scripts/integration_tables.py (make integration-tables) from the routed database",
            f"   of run {run}. Do not edit.", ""]
    text.append(paragraph(f"Pin centres in um from the lower left corner of the die, along the edge (x on the north and"
                          f" south edges, y on the east and west edges), from run {run}. A bus is written in the order of"
                          f" its pins along the edge. Every pin is a rectangle of "
                          + " or ".join(f"{width:g} x {height:g} um" for width, height in sizes)
                          + " that touches the die edge. Pins per edge: "
                          + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + "."))
    text.append("")
    text.append(table(["edge", "pins", "direction", "interface", "layer", "centre, um", "pitch, um"], rows))
    return "\n".join(text)


# FIGURES
def figure(report, name):
    return report["figures"].get(name)


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    return None


def clock_tree_paths(liberty, clock):
    """Earliest and latest clock arrival inside the block, from the view's clock tree arcs."""
    with open(liberty) as handle:
        text = handle.read()
    block = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
    if not block:
        return None, None
    values = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type : %s_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)" % kind, block.group(1), re.S)
        values[kind] = float(match.group(1)) if match else None
    return values["min"], values["max"]


def drop(text):
    match = re.match(r"([\d.]+) %.*?([\d.]+) mV", text or "")
    return f"{float(match.group(1)):.3f} % ({match.group(2)} mV)" if match else "not found"


def paragraph(text):
    return textwrap.fill(text, 100)


def number(value, digits=3):
    return "not found" if value is None else f"{value:.{digits}f}"


def figures_text(options, reports, chains):
    run = options.run
    text = [".. Generated by scripts/integration_tables.py (make integration-tables) from the sign-off reports,",
            f"   hand-off views and routed databases of run {run}. Do not edit.", ""]

    # CLOCKS
    text.append(heading(f"Clock arrival inside the block (run {run})", "^"))
    text.append(paragraph("Mean arrival at the registers and the port register farthest from it, from the sign-off"
                          " command's clock check on its own extraction, timed as the block is signed off, with an"
                          " sg13g2_buf_8 driving the clock pin and 5 % derates. The earliest and latest clock pin"
                          " inside the block come from the clock tree arcs of the Liberty views, which count from the"
                          " pin with no driver and no derate. All in ns."))
    text.append("")
    rows = []
    for revision, report, handoff in zip(REVISIONS, reports, options.handoff):
        for clock in ("clk", "pclk"):
            for corner, full in CORNERS:
                if corner == "typ":
                    continue
                mean = figure(report, f"clock_arrival_{clock}_func_{full}_ns")
                skew = item_text(report, "clocks", f"port_skew/func/{full}/{clock}")
                farthest = re.search(r"at ([\d.]+), mean", skew or "")
                earliest, last = clock_tree_paths(os.path.join(handoff, f"melrose_{corner}.lib"), clock)
                rows.append([revision, f"``{clock}``", corner, number(mean), number(float(farthest.group(1)) if farthest else None),
                             number(earliest), number(last)])
    text.append(table(["revision", "clock", "corner", "mean at registers", "farthest port register",
                       "earliest pin", "latest pin"], rows))

    # POWER
    text.append(heading(f"Power and static IR drop (run {run})", "^"))
    text.append(paragraph("Power over the workload at the typical corner in the functional mode, and the static drop"
                          " per rail with the supply held at the feed points listed in the sign-off configuration."))
    text.append("")
    rows = []
    for revision, report in zip(REVISIONS, reports):
        rows.append([revision, number(figure(report, "power_mw"), 1), number(figure(report, "clock_power_mw"), 1),
                     number(figure(report, "macro_power_mw"), 1), number(figure(report, "leakage_power_mw"), 3),
                     drop(item_text(report, "ir", "drop/VDD")), drop(item_text(report, "ir", "drop/VSS"))])
    text.append(table(["revision", "total, mW", "clock, mW", "SRAM, mW", "leakage, mW", "drop on VDD", "drop on VSS"], rows))

    # SCAN
    text.append(heading(f"Scan chain lengths (run {run})", "^"))
    text.append(paragraph("Registers per chain, traced in the routed database from ``scan_in[N]`` to ``scan_out[N]``."))
    text.append("")
    rows = []
    for chain in sorted(chains[0]):
        rows.append([str(chain), "``pclk``" if chain == 7 else "``clk``"] + [str(lengths.get(chain) or "not closed") for lengths in chains])
    text.append(table(["chain", "clock", REVISIONS[0], REVISIONS[1]], rows))

    # TIMING
    text.append(heading(f"Block timing at sign-off (run {run})", "^"))
    rows = []
    for revision, report in zip(REVISIONS, reports):
        rows.append([revision, report.get("verdict", "not found"), number(figure(report, "setup_slack_func_slow_1p08V_125C_ns")),
                     number(figure(report, "hold_slack_func_fast_1p32V_m40C_ns")),
                     number(figure(report, "setup_slack_shift_slow_1p08V_125C_ns")),
                     number(figure(report, "hold_slack_shift_fast_1p32V_m40C_ns"))])
    text.append(table(["revision", "verdict", "func setup, slow", "func hold, fast", "shift setup, slow", "shift hold, fast"], rows))
    return "\n".join(text)


def main():
    odb = odb_module(__file__)

    options = arguments()
    blocks = []
    for path in options.odb:
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        blocks.append(database.getChip().getBlock())
    reports = []
    for path in options.report:
        with open(path) as handle:
            reports.append(json.load(handle))
        reports[-1]["figures"] = {name: entry["value"] if isinstance(entry, dict) else entry
                                  for name, entry in reports[-1].get("figures", {}).items()}
    # A figure can stand at the top of the report or only under its check.
    for report in reports:
        for check in report["checks"].values():
            for name, entry in check.get("figures", {}).items():
                report["figures"].setdefault(name, entry["value"] if isinstance(entry, dict) else entry)

    with open(options.pins, "w") as handle:
        handle.write(pin_table(blocks[0], options.run))
    with open(options.figures, "w") as handle:
        handle.write(figures_text(options, reports, [scan_chains(block) for block in blocks]))
    print(f"wrote {options.pins} and {options.figures}")


if __name__ == "__main__":
    main()

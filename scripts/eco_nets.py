#!/usr/bin/env python3
"""Lists what an ECO changed between two DEF files of one design: cells added, removed or moved, and nets routed again."""
import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the start database")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--fill", default="FILLER_|TAP_|DECAP_", help="cell name pattern left out of the cell lists")
    parser.add_argument("--report", help="file for the full lists")
    return parser.parse_args()


def fail(message):
    print(f"ECO NETS FAILED: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return [entry.strip() for entry in re.split(r"^\s*- ", match.group(1), flags=re.M) if entry.strip()]


def read_def(path):
    text = open(path).read()
    cells = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        cells[words[0]] = (words[1], placement.groups()[1:] if placement else None)
    nets = {}
    for entry in section(text, "NETS", path):
        name = entry.split()[0]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))
        routing = entry.split("+ ROUTED", 1)
        paths = frozenset(" ".join(part.split()) for part in routing[1].rstrip(";").split("NEW")) if len(routing) == 2 else frozenset()
        nets[name] = (pins, paths)
    return cells, nets


def main():
    options = arguments()
    before_cells, before_nets = read_def(options.before)
    after_cells, after_nets = read_def(options.after)
    fill = re.compile(options.fill)

    added = sorted(name for name in set(after_cells) - set(before_cells) if not fill.match(name))
    removed = sorted(name for name in set(before_cells) - set(after_cells) if not fill.match(name))
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name] != after_cells[name] and not fill.match(name))
    rerouted = sorted(name for name in after_nets
                      if name not in before_nets or before_nets[name][1] != after_nets[name][1])
    gone = sorted(set(before_nets) - set(after_nets))

    lines = [f"cells added {len(added)}: {' '.join(added)}",
             f"cells removed {len(removed)}: {' '.join(removed)}",
             f"cells moved or resized {len(moved)}: {' '.join(moved)}",
             f"nets removed {len(gone)}: {' '.join(gone)}",
             f"nets routed again {len(rerouted)}"]
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines + rerouted) + "\n")


if __name__ == "__main__":
    main()

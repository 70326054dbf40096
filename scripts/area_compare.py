#!/usr/bin/env python3
"""Two outputs of area_accounting.py side by side, as a reStructuredText table.

  python3 scripts/area_compare.py --labels 1.0 1.1 BEFORE.txt AFTER.txt

Each input holds the class lines that area_accounting.py prints (class,
cells, um2, points and, with --power, mW). Classes keep the first input's
order, and a class of only one input reads 0 cells in the other. A line
that looks like a class line and does not parse stops the script.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(?P<name>\S.*?)\s+(?P<cells>\d+)\s+(?P<um2>\d+)\s+(?P<points>\d+\.\d+)(?:\s+(?P<mw>\d+\.\d+))?\s*$")
SKIP = re.compile(r"^(class\s|core area free of macros\s|\s*$)")


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if SKIP.match(line):
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"{path}:{number}: not a class line of area_accounting.py: {line!r}")
        rows[match["name"]] = (int(match["cells"]), int(match["um2"]), match["mw"])
    if not rows:
        sys.exit(f"{path}: no class lines")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    before, after = read(options.before), read(options.after)
    names = list(before) + [name for name in after if name not in before]
    head = ["class"] + [f"{what} {label}" for label in options.labels for what in ("cells", "um2", "mW")]
    rows = []
    for name in names:
        row = [name]
        for table in (before, after):
            cells, um2, mw = table.get(name, (0, 0, None))
            row += [f"{cells:,}", f"{um2:,}", mw if mw is not None else "-"]
        rows.append(row)
    widths = [max(len(row[i]) for row in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lists the signal nets whose pins span a sign-off DRC marker.

Reads the markers of KLayout report databases (.lyrdb) and, under
OpenROAD's Python, the routed database, and writes one net name a line.
A net is taken when the box of its pins, widened by --margin um, holds a
marker. Fails when it reads no marker at all.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import odb_module  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("reports", nargs="+", help="KLayout report databases of the sign-off DRC")
    return parser.parse_args()


def markers(paths):
    points = []
    for path in paths:
        for value in re.findall(r"<value>([^<]*)</value>", open(path).read()):
            numbers = re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])
            if ":" in value and len(numbers) >= 2:
                points.append((float(numbers[0]), float(numbers[1])))
    return points


def main():
    options = arguments()
    points = markers(options.reports)
    print(f"{len(points)} markers in {len(options.reports)} reports")
    if not points:
        sys.exit("no marker read from the reports")
    odb = odb_module(__file__)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    margin = options.margin * dbu
    names = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
                ys.append(y)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                xs += [box.xMin(), box.xMax()]
                ys += [box.yMin(), box.yMax()]
        if not xs:
            continue
        for x, y in points:
            if min(xs) - margin <= x * dbu <= max(xs) + margin and min(ys) - margin <= y * dbu <= max(ys) + margin:
                names.add(net.getName())
                break
    with open(options.out, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(names))
    print(f"{len(names)} signal nets span a marker")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import datetime
import mmap
import os
import struct
import sys

BGNLIB = b"\x01\x02"
BGNSTR = b"\x05\x02"


def arguments():
    parser = argparse.ArgumentParser(description="Sets the dates that a GDS or SPEF view carries to one given time, in place.")
    parser.add_argument("--epoch", type=int, required=True, help="seconds since 1970, UTC (the build commit's time)")
    parser.add_argument("views", nargs="+", help="*.gds and *.spef files")
    return parser.parse_args()


def gds(path, when):
    """Rewrites the modification and access dates of the library and of every structure."""
    fields = struct.pack(">12h", *([when.year, when.month, when.day, when.hour, when.minute, when.second] * 2))
    dated = 0
    with open(path, "r+b") as view, mmap.mmap(view.fileno(), 0) as data:
        offset = 0
        while offset + 4 <= len(data):
            length = struct.unpack(">H", data[offset:offset + 2])[0]
            kind = data[offset + 2:offset + 4]
            if length < 4:
                sys.exit(f"FAIL  {path}: record of length {length} at byte {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit(f"FAIL  {path}: date record of length {length} at byte {offset}")
                data[offset + 4:offset + 28] = fields
                dated += 1
            offset += length
            if kind == b"\x04\x00":  # ENDLIB
                break
        else:
            sys.exit(f"FAIL  {path}: no ENDLIB record")
    print(f"{os.path.basename(path)}: {dated} dates set")


def spef(path, when):
    stamp = f'*DATE "{when.strftime("%H:%M:%S %A %B")} {when.day}, {when.year}"\n'
    temporary = path + ".tmp"
    found = False
    with open(path) as source, open(temporary, "w") as target:
        for number, line in enumerate(source):
            if not found and number < 20 and line.startswith("*DATE "):
                line = stamp
                found = True
            target.write(line)
    if not found:
        os.remove(temporary)
        sys.exit(f"FAIL  {path}: no *DATE line in the header")
    os.replace(temporary, path)
    print(f"{os.path.basename(path)}: {stamp.strip()}")


def main():
    options = arguments()
    when = datetime.datetime.fromtimestamp(options.epoch, datetime.timezone.utc)
    for path in options.views:
        if path.endswith(".gds"):
            gds(path, when)
        elif path.endswith(".spef"):
            spef(path, when)
        else:
            sys.exit(f"FAIL  {path}: neither GDS nor SPEF")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lists the nets that the sign-off command's extraction reads as open.

Reads the report.json of a 'signoff run --only parasitics' and writes one
net name a line: the nets that any corner's parasitics item names as having
no or partial parasitics. An item that fails with any other text, a count
that does not match the names given, or a missing check fails the script,
so that no open net goes unlisted.
"""
import json
import re
import sys

PATTERN = re.compile(r"^(\d+) of (\d+) loaded nets have no or partial parasitics"
                     r" \(unrouted or open\?\): (.+)$")


def open_nets(report):
    check = report.get("checks", {}).get("parasitics")
    if check is None or not check.get("items"):
        raise ValueError("the report has no parasitics items")
    names = set()
    for item in check["items"]:
        if item.get("status") == "pass":
            continue
        if item.get("status") != "fail":
            raise ValueError(f"item {item.get('name')}: status {item.get('status')}")
        match = PATTERN.match(item.get("text", ""))
        if not match:
            raise ValueError(f"item {item.get('name')}: unparsed text: {item.get('text')}")
        listed = [name.strip() for name in match.group(3).split(",") if name.strip()]
        if len(listed) != int(match.group(1)):
            raise ValueError(f"item {item.get('name')}: {match.group(1)} nets counted, "
                             f"{len(listed)} named: {item.get('text')}")
        names.update(listed)
    return sorted(names)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: open_nets.py REPORT_JSON OUT_FILE")
    try:
        names = open_nets(json.load(open(sys.argv[1])))
    except (OSError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"OPEN NETS FAILED: {error}")
    with open(sys.argv[2], "w") as out:
        out.writelines(name + "\n" for name in names)
    print(f"Nets that extraction reads open: {len(names)}" + "".join("\n  " + name for name in names))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_cells.py    Cells at synthesis by unit
# ----------------------------------------------------------------------

import re
import sys


def unit_name(module):
    if module.startswith("$paramod"):
        module = module.split("\\")[1]
    return module


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py SYNTH_STAT")
    text = open(sys.argv[1]).read()
    start = text.find("=== design hierarchy ===")
    if start < 0:
        sys.exit("unit_cells: no design hierarchy in %s (was the synthesis flat?)" % sys.argv[1])

    # The top level's units follow it one space after the area column,
    # and their submodules three spaces after it. A unit's count leaves
    # out its submodules, which are added to it here.
    units = {}
    total = None
    name = None
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"^\s+(\d+)\s+\S+( +)(\S.*)$", line)
        if not match:
            if total is not None and line.strip() == "":
                break
            continue
        count, indent, module = int(match.group(1)), len(match.group(2)), match.group(3)
        if total is None:
            total = count
            continue
        if indent == 1:
            name = unit_name(module)
            instances, cells = units.get(name, (0, 0))
            units[name] = (instances + 1, cells + count)
        else:
            instances, cells = units[name]
            units[name] = (instances, cells + count)
    if total is None or not units:
        sys.exit("unit_cells: the design hierarchy of %s could not be read" % sys.argv[1])

    listed = sum(cells for _, cells in units.values())
    top = total - listed
    print("%-20s %9s %9s %7s" % ("unit", "instances", "cells", "share"))
    for name, (instances, cells) in sorted(units.items(), key=lambda item: -item[1][1]):
        print("%-20s %9d %9d %6.1f%%" % (name, instances, cells, 100.0 * cells / total))
    print("%-20s %9s %9d %6.1f%%" % ("top level", "", top, 100.0 * top / total))
    print("%-20s %9s %9d" % ("total", "", total))


if __name__ == "__main__":
    main()

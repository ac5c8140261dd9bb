#!/usr/bin/env python3
"""Utilization of a placed DEF: cells, taps, buffers and macros over the core.

The core is the area that the rows cover. Fill and decap cells are left out.
The threshold mix of the standard cells (taps aside) is printed too.
Usage: utilization.py DEF LEF...
"""
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, lef_paths = sys.argv[1], sys.argv[2:]
    sizes = lef_sizes(lef_paths)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    rows_x, rows_y = [], []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / units, int(y) / units
        rows_x += [x, x + int(count_x) * int(step_x) / units]
        rows_y += [y]
    row_height = min(size[1] for name, size in sizes.items() if name.startswith("TAPCELL"))
    core = (max(rows_x) - min(rows_x)) * (max(rows_y) + row_height - min(rows_y))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = {"macros": 0.0, "taps": 0.0, "cells": 0.0}
    count = {"macros": 0, "taps": 0, "cells": 0}
    thresholds = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        master = match.group(2)
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        kind = "macros" if master.startswith("fakeram") else "taps" if master.startswith("TAPCELL") else "cells"
        area[kind] += width * height
        count[kind] += 1
        if kind == "cells":
            suffix = master.rsplit("_", 1)[-1]
            thresholds[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[suffix]] += 1

    total = sum(area.values())
    print(f"core            {core:10.1f} um2")
    for kind in ("macros", "taps", "cells"):
        print(f"{kind:<15} {area[kind]:10.1f} um2  {count[kind]:7d}  {100 * area[kind] / core:5.1f}%")
    print(f"utilization     {100 * total / core:5.1f}%")
    for name, number in thresholds.items():
        print(f"{name:<15} {number:7d} cells  {100 * number / count['cells']:5.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Utilization of a placed DEF: cells, taps, buffers and macros over the core.

The core is the DEF's die less the core margins of the flow configuration, or
the whole die without one. Macros are the masters of LEF class BLOCK, and fill
and decap cells are left out. The threshold mix of the standard cells (taps
aside) is printed too.
Usage: utilization.py [--config CONFIG.mk] DEF LEF...
"""
import argparse
import os
import re


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and len(words) >= 2 and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


# make assignments of the configuration and the files it includes, paths from the current folder
def config_values(path, names, values):
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0].strip()
            words = line.split()
            if words and words[0] in ("include", "-include"):
                for included in words[1:]:
                    if os.path.exists(included):
                        config_values(included, names, values)
                continue
            match = re.match(r"(?:(?:override|export)\s+)*(\w+)\s*(?::=|\?=|=)\s*(.*)", line)
            if match and match.group(1) in names:
                values[match.group(1)] = [float(word) for word in match.group(2).split()]
    return values


# bottom, top, left and right margins in um
def core_margins(config):
    if not config:
        return (0.0, 0.0, 0.0, 0.0)
    values = config_values(config, {"DIE_AREA", "CORE_AREA", "CORE_MARGIN", "CORE_UTILIZATION"}, {})
    if "DIE_AREA" in values and "CORE_AREA" in values:
        die, core = values["DIE_AREA"], values["CORE_AREA"]
        return (core[1] - die[1], die[3] - core[3], core[0] - die[0], die[2] - core[2])
    if "CORE_UTILIZATION" in values:
        # the flow's default margin applies when the configuration sets none
        margin = values.get("CORE_MARGIN", [1.0])
        return tuple(margin * 4) if len(margin) == 1 else tuple(margin)
    return (0.0, 0.0, 0.0, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", help="flow configuration that sets the core inside the die")
    parser.add_argument("def_path")
    parser.add_argument("lef_paths", nargs="+")
    arguments = parser.parse_args()

    masters = lef_masters(arguments.lef_paths)
    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    bottom, top, left, right = core_margins(arguments.config)
    width = max(x for x, y in points) - min(x for x, y in points) - left - right
    height = max(y for x, y in points) - min(y for x, y in points) - bottom - top
    core = width * height

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = {"macros": 0.0, "taps": 0.0, "cells": 0.0}
    count = {"macros": 0, "taps": 0, "cells": 0}
    thresholds = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        master = masters[match.group(2)]
        if master["class"].startswith("CORE SPACER"):
            continue
        if master["class"].startswith("BLOCK"):
            kind = "macros"
        elif master["class"].startswith("CORE WELLTAP"):
            kind = "taps"
        else:
            kind = "cells"
        width, height = master["size"]
        area[kind] += width * height
        count[kind] += 1
        if kind == "cells":
            suffix = match.group(2).rsplit("_", 1)[-1]
            threshold = {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(suffix, suffix)
            thresholds[threshold] = thresholds.get(threshold, 0) + 1

    total = sum(area.values())
    print(f"core            {core:10.1f} um2")
    for kind in ("macros", "taps", "cells"):
        print(f"{kind:<15} {area[kind]:10.1f} um2  {count[kind]:7d}  {100 * area[kind] / core:5.1f}%")
    print(f"utilization     {100 * total / core:5.1f}%")
    for name, number in thresholds.items():
        print(f"{name:<15} {number:7d} cells  {100 * number / max(count['cells'], 1):5.1f}%")


if __name__ == "__main__":
    main()

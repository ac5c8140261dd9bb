#!/usr/bin/env python3
"""Exits 0 when two LEF files hold the same macro, pin for pin, in any order of pins.

Usage: same_lef.py FROZEN_LEF NEW_LEF

A layout read back from DEF lists the supply pins first, and the views keep
that order, which carries no meaning for the top.
"""
import re
import sys


def parts(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return rest, pins


def main():
    frozen, new = (parts(path) for path in sys.argv[1:3])
    if frozen[0] != new[0]:
        sys.exit("same_lef: the macro's header or obstructions differ")
    differ = sorted(name for name in frozen[1].keys() | new[1].keys() if frozen[1].get(name) != new[1].get(name))
    if differ:
        sys.exit(f"same_lef: {len(differ)} pins differ, first {differ[0]}")
    print(f"same_lef: {len(new[1])} pins and the obstructions are equal")


if __name__ == "__main__":
    main()

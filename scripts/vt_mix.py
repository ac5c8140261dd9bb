#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a placed or routed DEF.

Counts every kit cell by its flavour suffix (_L, _R, _SL) and fails when SLVT
exceeds the limit. Taps, fill and decaps are not logic and are left out.
"""
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count(path):
    totals = {name: 0 for name in FLAVOURS.values()}
    in_components = False
    seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                seen = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise ValueError(f"unparsed component line: {line.strip()}")
            master = fields[2]
            match = KIT_CELL.search(master)
            if not match or PHYSICAL.match(master):
                continue
            totals[FLAVOURS[match.group(1)]] += 1
    if not seen:
        raise ValueError("no COMPONENTS section")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="SLVT limit in percent of cells")
    args = parser.parse_args()
    try:
        totals = count(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix: {error}")
        return 1
    cells = sum(totals.values())
    if cells == 0:
        print("FAIL vt_mix: no kit logic cells found")
        return 1
    shares = {name: 100.0 * number / cells for name, number in totals.items()}
    print(" ".join(f"{name} {totals[name]} ({shares[name]:.1f}%)" for name in FLAVOURS.values()) + f" of {cells} cells")
    verdict = "PASS" if shares["SLVT"] <= args.slvt_max else "FAIL"
    print(f"{verdict} vt_mix: SLVT {shares['SLVT']:.1f}% against at most {args.slvt_max:.0f}%")
    return 0 if verdict == "PASS" else 1


sys.exit(main())

#!/usr/bin/env python3
"""Describe each supply strap of a partition's LEF view as abutting segments.

A partition's supply pins are its top straps (M5, 0.12 um wide, the height or
width of the partition). The union of the rectangles is unchanged. Each strap
is cut at the multiples of PITCH from the partition's origin into rectangles
that abut, so the router and the top's grid see the same metal.

The reason is the static drop analysis at the top. Its solver puts a hardened
block's current into the middle of each of the block's supply pin shapes. Drawn
as one rectangle, a 242 um strap takes all of its current at one point, while
the partition's cells draw it along the whole strap, and the top's grid feeds
it over a via at every crossing with its own straps. Cut into segments
about the top's strap pitch long, the current enters where the cells take it.

Usage: segment_supply_pins.py IN.lef OUT.lef LAYER PITCH_UM
Fails when the view has no supply pin on LAYER, or a line it cannot parse
inside a supply pin.
"""
import math
import re
import sys

RECT = re.compile(r'^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')


def segments(lo, hi, pitch):
    """Cut [lo, hi] at the multiples of pitch inside it, none within a
    quarter pitch of either end, so that no segment is a sliver."""
    cuts = [lo]
    k = math.floor(lo / pitch) + 1
    while k * pitch < hi - pitch / 4:
        if k * pitch > lo + pitch / 4:
            cuts.append(round(k * pitch, 4))
        k += 1
    cuts.append(hi)
    return list(zip(cuts[:-1], cuts[1:]))


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    source, target, layer, pitch = argv[1], argv[2], argv[3], float(argv[4])
    if pitch <= 0:
        sys.exit('segment_supply_pins: the pitch must be positive')
    out = []
    pin = None
    supply = False
    current_layer = None
    cut = 0
    made = 0
    with open(source) as f:
        lines = f.read().split('\n')
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ['PIN'] and len(words) == 2:
            pin, supply, current_layer = words[1], False, None
        elif pin and words == ['END', pin]:
            pin = None
        elif pin and words[:1] == ['USE'] and len(words) >= 2:
            supply = words[1] in ('POWER', 'GROUND')
        elif pin and supply and words[:1] == ['LAYER']:
            current_layer = words[1]
        elif pin and supply and current_layer == layer and words[:1] == ['RECT']:
            match = RECT.match(line)
            if not match:
                sys.exit(f'segment_supply_pins: {source}:{number}: cannot parse: {line.strip()}')
            lead = match.group(1)
            x1, y1, x2, y2 = (float(v) for v in match.groups()[1:])
            if y2 - y1 >= x2 - x1:
                parts = [(x1, a, x2, b) for a, b in segments(y1, y2, pitch)]
            else:
                parts = [(a, y1, b, y2) for a, b in segments(x1, x2, pitch)]
            cut += 1
            made += len(parts)
            for p in parts:
                out.append(f'{lead}RECT {p[0]:.3f} {p[1]:.3f} {p[2]:.3f} {p[3]:.3f} ;')
            continue
        out.append(line)
    if cut == 0:
        sys.exit(f'segment_supply_pins: {source} has no supply pin shape on {layer}')
    with open(target, 'w') as f:
        f.write('\n'.join(out))
    print(f'segment_supply_pins: {cut} supply shapes on {layer} written as {made} segments of about {pitch} um')


if __name__ == '__main__':
    main(sys.argv)

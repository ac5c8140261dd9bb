#!/usr/bin/env python3
"""Gives nets of the frozen layout their old paths as routing guides.

Usage: guides.py GUIDES PATHS OUT [FREE]

GUIDES is the global router's guide file. PATHS holds the old wire shapes of
the nets routed anew, and the pins that they gained, a line each: net, kind
(kept, grown or pin), layer and box. A net that only lost pins is guided along
its old shapes alone, widened by MARGIN on every side. A net that gained pins
also gets a straight corridor on M1 to M4 from each such pin to the nearest
of its old shapes, and keeps its global route beside them, as do the nets
listed in the file FREE, which the detailed router could not close on their
old paths. The other nets keep their global routes.
"""
import collections
import re
import sys

MARGIN = 600


LAYERS = ["M1", "M2", "M3", "M4"]


def distance(box, x, y):
    return abs((box[0] + box[2]) // 2 - x) + abs((box[1] + box[3]) // 2 - y)


def widened(x1, y1, x2, y2, layer):
    return f"{x1 - MARGIN} {y1 - MARGIN} {x2 + MARGIN} {y2 + MARGIN} {layer}"


def main():
    guides_path, paths_path, out_path = sys.argv[1:4]
    free = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else set()
    shapes = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    for line in open(paths_path):
        net, kind, layer, *box = line.split()
        box = tuple(map(int, box))
        (pins if kind == "pin" else shapes)[net].append((box, layer))
    text = open(guides_path).read()
    out = []
    replaced = 0
    for name, body in re.findall(r"^(\S+)\n\(\n(.*?)^\)\n", text, re.M | re.S):
        boxes = body.splitlines()
        if name in shapes:
            old = [widened(*box, layer) for box, layer in shapes[name]]
            for (x1, y1, x2, y2), _ in pins[name]:
                x, y = (x1 + x2) // 2, (y1 + y2) // 2
                (a1, b1, a2, b2), _ = min(shapes[name], key=lambda entry: distance(entry[0], x, y))
                near_x, near_y = min(max(x, a1), a2), min(max(y, b1), b2)
                corridor = (min(x, near_x), min(y, near_y), max(x, near_x), max(y, near_y))
                old += [widened(*corridor, layer) for layer in LAYERS]
            boxes = old + boxes if name in pins or name in free else old
            replaced += 1
        out.append(name + "\n(\n" + "".join(box + "\n" for box in boxes) + ")\n")
    open(out_path, "w").write("".join(out))
    print(f"guides: {replaced} nets on their old paths")


if __name__ == "__main__":
    main()

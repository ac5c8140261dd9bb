#!/usr/bin/env python3
"""Puts the wiring of the nets routed in the held session into the ECO stage's DEF.

Usage: splice.py STAGE_DEF ROUTED_DEF OUT_DEF

Each net with wire in the routed DEF's NETS section (the held nets' wires
stand there under SPECIALNETS) replaces the net of the same name in the
stage's DEF, which keeps the held nets' own wiring text as it was. A net of
two or more pins with wire in neither stops it.
"""
import re
import sys


def nets(text):
    """The NETS section's span and its statements by name, in order."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        sys.exit("splice: no NETS section")
    statements = {}
    for statement in re.findall(r"^ *- .*?;\n", match.group(1), re.M | re.S):
        statements[statement.split()[1]] = statement
    return match, statements


def main():
    stage_path, routed_path, out_path = sys.argv[1:]
    stage = open(stage_path).read()
    routed = open(routed_path).read()
    span, kept = nets(stage)
    _, routed_nets = nets(routed)
    new = {name: text for name, text in routed_nets.items() if "+ ROUTED" in text}
    missing = [name for name in new if name not in kept]
    if missing:
        sys.exit(f"splice: {len(missing)} routed nets are not in {stage_path}, first {missing[0]}")
    pins = re.compile(r"\( (?!\d)\S+ \S+ \)")
    open_nets = [name for name, text in kept.items()
                 if "+ ROUTED" not in text and len(pins.findall(text)) > 1 and name not in new]
    if open_nets:
        sys.exit(f"splice: {len(open_nets)} nets have no wire in either DEF, first {open_nets[0]}")
    kept.update(new)
    body = "".join(kept.values())
    count = len(kept)
    text = stage[:span.start()] + f"NETS {count} ;\n" + body + stage[span.end(1):]
    open(out_path, "w").write(text)
    print(f"splice: {len(new)} nets routed anew, {count - len(new)} kept")


if __name__ == "__main__":
    main()

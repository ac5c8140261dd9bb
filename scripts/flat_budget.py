#!/usr/bin/env python3
"""Budget use per partition port group, and new port delays, from a flat timing report."""
import argparse
import fnmatch
import math
import os
import sys
import tomllib

SECTIONS = ["summary", "clock arrival", "crossing setup", "crossing hold", "port groups", "session"]
COLUMNS = ["instance", "module", "port", "dir", "setup_ps", "hold_ps", "from", "to", "part_ps", "top_ps",
           "other_ps", "ends_ps", "part_max", "top_max", "other_max", "window_ps", "outside_ps", "startpoint", "endpoint"]


def fail(message):
    print(f"flat_budget: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    header = {}
    sections = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("== "):
                current = line[3:].strip()
                sections[current] = []
            elif current is None:
                key, _, value = line.partition(": ")
                header.setdefault(key, value)
            elif line.strip():
                sections[current].append(line.split())
    for name in SECTIONS:
        if name not in sections:
            fail(f"{path} has no section '{name}'; the timing session did not finish")
    return header, sections


def port_groups(path, rows):
    if not rows or rows[0] != COLUMNS:
        fail(f"{path}: the port groups table does not start with its column names")
    groups = []
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            fail(f"{path}: a port groups row has {len(row)} fields, not {len(COLUMNS)}: {' '.join(row)}")
        entry = dict(zip(COLUMNS, row))
        if entry["setup_ps"] == "-":
            continue
        for key in COLUMNS[8:17]:
            entry[key] = float(entry[key])
        entry["setup_ps"] = float(entry["setup_ps"])
        groups.append(entry)
    if not groups:
        fail(f"{path}: no port group has a timed path")
    return groups


# The first [[timing.port]] entry of the function mode whose name matches, as
# the sign-off command binds them; its -max in ps.
def current_delays(config):
    if not os.path.exists(config):
        return []
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    return [entry for entry in entries if "func" in entry.get("modes", ["func"])]


def current_delay(entries, port, direction):
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry[key][1] * 1000 if key in entry else None
    return None


def over(entry):
    parts = []
    for share, limit in (("part", "part_max"), ("top", "top_max"), ("other", "other_max")):
        if entry[share + "_ps"] > entry[limit]:
            parts.append(share)
    return ",".join(parts) or "-"


def table(title, names, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(names, *rows)]
    print(title)
    print()
    print("  ".join("=" * width for width in widths))
    print("  ".join(name.ljust(width) for name, width in zip(names, widths)))
    print("  ".join("=" * width for width in widths))
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    print("  ".join("=" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="a report of flow/common/flat_timing.tcl")
    parser.add_argument("--outside-share", type=float, default=0.75,
                        help="share of a path's flat slack given to the outside of the partition")
    parser.add_argument("--configs", default="signoff",
                        help="folder of the partitions' sign-off configurations, for the present delays")
    args = parser.parse_args()

    header, sections = read_report(args.report)
    groups = port_groups(args.report, sections["port groups"])
    mode = header.get("mode", "?")
    corner = header.get("corner", "?")
    notes = [f"clocks {header.get('clocks', '?')}", f"parasitics {header.get('parasitics', '?').split(',')[0]}"]

    # the worst copy of each port group
    worst = {}
    copies = {}
    for entry in groups:
        key = (entry["module"], entry["port"], entry["dir"])
        copies[key] = copies.get(key, 0) + 1
        if key not in worst or entry["setup_ps"] < worst[key]["setup_ps"]:
            worst[key] = entry

    rows = []
    for key in sorted(worst):
        entry = worst[key]
        rows.append([key[0], key[1], key[2], entry["instance"], f"{entry['setup_ps']:.1f}",
                     f"{entry['part_ps']:.1f}/{entry['part_max']:.0f}", f"{entry['top_ps']:.1f}/{entry['top_max']:.0f}",
                     f"{entry['other_ps']:.1f}/{entry['other_max']:.0f}", f"{entry['ends_ps']:.1f}", over(entry)])
    table(f"Budget use, {mode} {corner} ({', '.join(notes)})",
          ["module", "port", "dir", "worst", "slack", "partition", "top", "other", "ends", "over"], rows)

    if mode != "func":
        print(f"No new port delays: the partitions' function constraints are budgeted from a func report, not {mode}.")
        return 0

    # Each side keeps what it takes and gets its share of the slack. A
    # partition's constraints serve every copy, so the tightest copy sets them.
    new = {}
    for entry in groups:
        key = (entry["module"], entry["port"], entry["dir"])
        delay = entry["outside_ps"] + args.outside_share * entry["setup_ps"]
        new[key] = max(new.get(key, -math.inf), delay)

    rows = []
    for key in sorted(new):
        module, port, direction = key
        entries = current_delays(os.path.join(args.configs, f"{module}.toml"))
        present = current_delay(entries, port, direction)
        delay = math.ceil(new[key] * 10) / 10
        change = "-" if present is None else f"{delay - present:+.1f}"
        rows.append([module, port, "input" if direction == "in" else "output",
                     "-" if present is None else f"{present:.1f}", f"{delay:.1f}", change, copies[key]])
    table(f"New -max port delays for the function constraints, {corner}, "
          f"{args.outside_share:.0%} of each path's slack to the outside",
          ["module", "port", "delay", "present_ps", "new_ps", "change_ps", "copies"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())

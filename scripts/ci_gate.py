#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

USAGE = """\
Judge one level's flow reports for continuous integration. Each item prints
one line: PASS, FAIL, or PENDING for a failure that a row of signoff/pending
covers. The exit code is 1 when an item fails, which includes a report that
was given and cannot be read or holds nothing that the gate can judge, and 2
when the arguments are wrong.

Items and the pending keys that cover them (NAME may hold *, ITEM too):

  slack:setup, slack:hold      LEVEL:slack or LEVEL:slack:setup, LEVEL:slack:hold
  constrained:endpoints        LEVEL:constrained[:endpoints]
  sdc:OBJECT                   LEVEL:sdc[:OBJECT], a constraint that matches nothing
  placement:KIND               LEVEL:placement[:KIND], such as site_aligned or overlap
  routing:drc, routing:unrouted
                               LEVEL:routing[:drc|:unrouted]
  supply:pins, supply:NET      LEVEL:supply[:pins|:NET]
  floorplan:CHECK              LEVEL:floorplan[:CHECK], the level's short name and the
                               check (quad_utilization for llc_quad), or check_floorplan
                               alone, except for a target that could not be measured

--timing takes the text of report_worst_slack, report_tns and report_checks.
Both setup (max) and hold (min) must have a figure. --floorplan takes the
output of check_floorplan.py, which must end on its closing line. --setup
takes check_setup or report_checks -unconstrained output. --log takes a log
whose STA-0 warnings about objects that are not found, or about no valid
objects, mark constraints that match nothing. --placement takes check_placement
output, where an empty file means no violation. --route takes detailed
routing logs or DRC reports. Its DRC count is the last 'Number of violations'
or the count of 'violation type' entries, and its unrouted count comes from
an explicit count, the 'unrouted nets' error, or else a finished detailed
route (zero). --summary takes a routed level's final summary, whose lines
give setup and hold WNS and TNS in ps for each corner, the router's
violations, the unrouted nets, the unconnected supply pins and whether the
VDD and VSS grids are each in one piece; every one of them must be there.
--signoff takes the report.json of a sign-off run that made the slack check
(signoff run --only slack). Its slack items then judge setup and hold, each
under the key LEVEL:slack, and the summary's slack lines are printed as
notes, since the flow's timer can differ from sign-off's by a few ps. A
report without a finished slack check fails.
"""


class Pending:
    def __init__(self, path, required):
        self.rows = []
        self.error = None
        if path is None:
            return
        if not os.path.exists(path):
            if required:
                self.error = f"cannot read {path}"
            return
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.error = f"cannot read {path}: {error.strerror}"
            return
        for line in lines:
            line = line.split("#", 1)[0].strip()
            if line:
                fields = line.split(None, 1)
                self.rows.append((fields[0], fields[1] if len(fields) > 1 else ""))

    def cover(self, level, check, item):
        for key, reason in self.rows:
            if key == "check_floorplan" and check == "floorplan":
                return key, reason
            if check == "floorplan" and key == f"{level.removeprefix('llc_')}_{item}":
                return key, reason
            parts = key.split(":")
            if len(parts) < 2 or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != check:
                continue
            if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
                return key, reason
        return None


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.counts = {"PASS": 0, "PENDING": 0, "FAIL": 0}

    def item(self, check, item, passed, text, listable=True):
        status = "PASS"
        if not passed:
            row = self.pending.cover(self.level, check, item) if listable else None
            if row:
                status = "PENDING"
                text += f"; listed: {row[0]}  {row[1]}"
            else:
                status = "FAIL"
        self.counts[status] += 1
        print(f"{status:<8} {check}:{item}  {text}", flush=True)


def read(path):
    try:
        return open(path, errors="replace").read()
    except OSError:
        return None


def figure(text):
    value = text.strip().upper()
    if value in ("INF", "+INF"):
        return float("inf")
    if value == "-INF":
        return float("-inf")
    return float(value)


def timing(gate, paths):
    worst = {"setup": [], "hold": []}
    total = {"setup": [], "hold": []}
    for path in paths:
        text = read(path)
        if text is None:
            gate.item("slack", "report", False, f"cannot read {path}", listable=False)
            continue
        found = 0
        kind = None
        for line in text.splitlines():
            match = re.match(r"^\s*(worst slack|wns|tns)(?:\s+(max|min))?\s+(-?(?:[\d.]+(?:e[-+]?\d+)?|INF))\s*$", line, re.I)
            if match:
                name, side, value = match.groups()
                check = "hold" if side == "min" else "setup"
                value = figure(value)
                (total if name == "tns" else worst)[check].append((value, path))
                found += 1
                continue
            match = re.match(r"^\s*Path Type:\s*(max|min)\b", line)
            if match:
                kind = "hold" if match.group(1) == "min" else "setup"
                continue
            match = re.match(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)", line)
            if match and kind:
                worst[kind].append((float(match.group(1)), path))
                found += 1
        if not found:
            gate.item("slack", "report", False, f"{path} holds no slack figure", listable=False)
    for check in ("setup", "hold"):
        if not worst[check]:
            gate.item("slack", check, False, f"no {check} figure in the timing reports", listable=False)
            continue
        value, path = min(worst[check])
        text = f"worst slack {value:g}"
        if total[check]:
            text += f", total negative slack {min(total[check])[0]:g}"
        if value == float("inf"):
            gate.item("slack", check, False, f"{text}: no constrained {check} path", listable=False)
        else:
            gate.item("slack", check, value >= 0, f"{text} ({os.path.basename(path)})")


def floorplan(gate, path):
    text = read(path)
    if text is None:
        gate.item("floorplan", "report", False, f"cannot read {path}", listable=False)
        return
    lines = re.findall(r"^(PASS|FAIL)\s+(\S+): (.*)$", text, re.M)
    closing = re.search(r"^check_floorplan (\S+): (\d+) passed, (\d+) failed$", text, re.M)
    if not lines or not closing:
        gate.item("floorplan", "report", False, f"{path} is not a complete check_floorplan output", listable=False)
        return
    if closing.group(1) != gate.level:
        gate.item("floorplan", "report", False, f"{path} checks {closing.group(1)}, not {gate.level}", listable=False)
        return
    # A target that could not be measured stays a failure, whatever the pending list says.
    for status, name, detail in lines:
        measured = name != "inputs" and not detail.startswith("cannot be evaluated")
        gate.item("floorplan", name, status == "PASS", detail, listable=measured)


def setup(gate, paths):
    for path in paths:
        text = read(path)
        if text is None:
            gate.item("constrained", "endpoints", False, f"cannot read {path}", listable=False)
            continue
        if re.search(r"^\s*(\[ERROR|Error:)", text, re.M):
            gate.item("constrained", "endpoints", False, f"{path} holds an error", listable=False)
            continue
        endpoints = 0
        names = []
        lines = text.splitlines()
        for index, line in enumerate(lines):
            match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", line)
            if match:
                endpoints += int(match.group(1))
                for name in lines[index + 1:]:
                    if not name.startswith("  "):
                        break
                    names.append(name.strip())
        paths_found = len(re.findall(r"\(Path is unconstrained\)", text, re.I))
        ports = re.findall(r"There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay", text)
        detail = f"unconstrained endpoints: {endpoints}, unconstrained paths: {paths_found} ({os.path.basename(path)})"
        if names:
            detail += f" ({', '.join(names[:5])})"
        if ports:
            detail += "; ports without a delay: " + ", ".join(f"{side} {count}" for count, side in ports)
        if not text.strip():
            detail += " (empty report)"
        gate.item("constrained", "endpoints", endpoints == 0 and paths_found == 0, detail)


def logs(gate, paths):
    for path in paths:
        text = read(path)
        if text is None or not text.strip():
            gate.item("sdc", "log", False, f"cannot read {path}" if text is None else f"{path} is empty", listable=False)
            continue
        seen = []
        for line in text.splitlines():
            match = re.search(r"\[WARNING (STA-0\d+)\]\s*(.*?(?:not found|no valid objects).*)$", line)
            if match and match.group(2) not in seen:
                seen.append(match.group(2))
                named = re.search(r"'([^']+)'", match.group(2))
                gate.item("sdc", named.group(1) if named else match.group(1), False,
                          f"{match.group(1)} {match.group(2).strip()} ({os.path.basename(path)})")
        if not seen:
            gate.item("sdc", "log", True, f"no STA-0 warning about missing objects in {os.path.basename(path)}")


def placement(gate, path):
    text = read(path)
    if text is None:
        gate.item("placement", "report", False, f"cannot read {path}", listable=False)
        return
    lines = text.splitlines()
    kinds = 0
    for index, line in enumerate(lines):
        match = re.search(r"\[WARNING DPL-\d+\]\s*(.+?) check failed \((\d+)\)", line)
        if match:
            names = []
            for name in lines[index + 1:]:
                if not name.startswith(" ") or not name.strip():
                    break
                names.append(name.strip())
            kind = re.sub(r"\W+", "_", match.group(1).strip().lower())
            gate.item("placement", kind, False, f"instances: {match.group(2)}, {', '.join(names[:5])}")
            kinds += 1
    count = re.search(r"Placement violations (\d+)", text)
    if count and int(count.group(1)) and not kinds:
        gate.item("placement", "violations", False, f"{count.group(1)} placement violations")
        kinds += 1
    if re.search(r"\[ERROR DPL-\d+\]", text) and not kinds:
        gate.item("placement", "violations", False, "check_placement failed without a listed kind")
        kinds += 1
    if not kinds:
        note = "empty report" if not text.strip() else "no violation listed"
        gate.item("placement", "violations", True, f"{note} in {os.path.basename(path)}")


def routing(gate, paths):
    drc = unrouted = None
    sources = {}
    for path in paths:
        text = read(path)
        if text is None:
            gate.item("routing", "report", False, f"cannot read {path}", listable=False)
            continue
        counts = re.findall(r"Number of violations\s*=\s*(\d+)", text)
        entries = len(re.findall(r"^\s*violation type:", text, re.M))
        if counts:
            drc = (drc or 0) + int(counts[-1])
            sources["drc"] = os.path.basename(path)
        elif entries or (not text.strip() and path.endswith(".rpt")):
            drc = (drc or 0) + entries
            sources["drc"] = os.path.basename(path)
        explicit = re.findall(r"(\d+)\s+unrouted nets?|unrouted nets?\s*[:=]\s*(\d+)", text, re.I)
        if explicit:
            unrouted = (unrouted or 0) + sum(int(first or second) for first, second in explicit)
            sources["unrouted"] = os.path.basename(path)
        elif re.search(r"has unrouted nets", text, re.I):
            unrouted = float("inf")
            sources["unrouted"] = os.path.basename(path)
        elif re.search(r"Complete detail(?:ed)? routing", text, re.I) and unrouted is None:
            unrouted = 0
            sources["unrouted"] = os.path.basename(path)
    if drc is None:
        gate.item("routing", "drc", False, "no DRC count in the routing reports", listable=False)
    else:
        gate.item("routing", "drc", drc == 0, f"router DRC violations: {drc} ({sources['drc']})")
    if unrouted is None:
        gate.item("routing", "unrouted", False, "no unrouted-net figure in the routing reports", listable=False)
    elif unrouted == float("inf"):
        gate.item("routing", "unrouted", False, f"the design has unrouted nets ({sources['unrouted']})")
    else:
        gate.item("routing", "unrouted", unrouted == 0, f"unrouted nets: {unrouted} ({sources['unrouted']})")


def summary(gate, path, judge_slack=True):
    text = read(path)
    if text is None:
        gate.item("summary", "report", False, f"cannot read {path}", listable=False)
        return
    name = os.path.basename(path)
    worst = {"setup": [], "hold": []}
    total = {"setup": [], "hold": []}
    counts = {}
    grids = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(\w+)\s+(setup|hold)\s+wns\s+(\S+)\s+ps\s+tns\s+(\S+)\s+ps\s*$", line, re.I)
        if match:
            corner, check, value, negative = match.groups()
            check = check.lower()
            try:
                worst[check].append((figure(value), corner))
                total[check].append(figure(negative))
            except ValueError:
                gate.item("slack", check, False, f"unreadable figure in '{line.strip()}' ({name})", listable=False)
            continue
        match = re.match(r"^\s*router (?:violations|markers)\s+(\d+)\s*$", line, re.I)
        if match:
            counts["drc"] = int(match.group(1))
            continue
        match = re.match(r"^\s*unrouted nets\s+(\d+)\s*$", line, re.I)
        if match:
            counts["unrouted"] = int(match.group(1))
            continue
        match = re.match(r"^\s*supply pins unconnected\s+(\d+)\s*$", line, re.I)
        if match:
            counts["supply"] = int(match.group(1))
            continue
        match = re.match(r"^\s*supply grid\s+(\S+)\s+(connected|broken)\s*$", line, re.I)
        if match:
            grids[match.group(1)] = match.group(2).lower() == "connected"
    for check in ("setup", "hold"):
        if not judge_slack:
            if worst[check]:
                value, corner = min(worst[check])
                print(f"{'NOTE':<8} slack:{check}  flow figure {value:g} ps at {corner} ({name}), "
                      f"not judged: the sign-off report decides", flush=True)
            continue
        if not worst[check]:
            gate.item("slack", check, False, f"no {check} figure in {name}", listable=False)
            continue
        value, corner = min(worst[check])
        if value == float("inf"):
            gate.item("slack", check, False, f"no constrained {check} path ({name})", listable=False)
            continue
        gate.item("slack", check, value >= 0,
                  f"worst slack {value:g} ps at {corner}, total negative slack {min(total[check]):g} ps ({name})")
    if "drc" in counts:
        gate.item("routing", "drc", counts["drc"] == 0, f"router DRC violations: {counts['drc']} ({name})")
    else:
        gate.item("routing", "drc", False, f"no router violation count in {name}", listable=False)
    if "unrouted" in counts:
        gate.item("routing", "unrouted", counts["unrouted"] == 0, f"unrouted nets: {counts['unrouted']} ({name})")
    else:
        gate.item("routing", "unrouted", False, f"no unrouted-net count in {name}", listable=False)
    if "supply" in counts:
        gate.item("supply", "pins", counts["supply"] == 0, f"unconnected supply pins: {counts['supply']} ({name})")
    else:
        gate.item("supply", "pins", False, f"no supply pin count in {name}", listable=False)
    for net in ("VDD", "VSS"):
        if net in grids:
            gate.item("supply", net, grids[net], f"{net} grid {'in one piece' if grids[net] else 'broken'} ({name})")
        else:
            gate.item("supply", net, False, f"no {net} grid line in {name}", listable=False)


def signoff(gate, path):
    import json
    try:
        report = json.load(open(path))
        check = report["checks"]["slack"]
        status = check["status"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        gate.item("slack", "signoff", False, f"no slack check in {path}: {error}", listable=False)
        return
    if status not in ("pass", "fail", "open") or not items:
        gate.item("slack", "signoff", False, f"the slack check of {path} did not finish ({status})", listable=False)
        return
    for item in items:
        name = item.get("name", "")
        if item.get("status") not in ("pass", "fail"):
            gate.item("slack", name, False, f"item {name} is {item.get('status')} in {path}", listable=False)
            continue
        gate.item("slack", name, item["status"] == "pass", f"{item.get('text', '')} (sign-off)")


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("--timing", nargs="+", default=[])
    parser.add_argument("--floorplan")
    parser.add_argument("--setup", nargs="+", default=[])
    parser.add_argument("--log", nargs="+", default=[])
    parser.add_argument("--placement")
    parser.add_argument("--route", nargs="+", default=[])
    parser.add_argument("--summary", nargs="+", default=[])
    parser.add_argument("--signoff", help="report.json of a sign-off run with the slack check")
    parser.add_argument("--pending", help="default: signoff/pending, when it exists")
    args = parser.parse_args()

    pending = Pending(args.pending or "signoff/pending", required=args.pending is not None)
    gate = Gate(args.level, pending)
    if pending.error:
        gate.item("pending", "file", False, pending.error, listable=False)
    if not (args.timing or args.floorplan or args.setup or args.log or args.placement or args.route
            or args.summary or args.signoff):
        gate.item("gate", "inputs", False, "no report given", listable=False)
    if args.timing:
        timing(gate, args.timing)
    if args.floorplan:
        floorplan(gate, args.floorplan)
    if args.setup:
        setup(gate, args.setup)
    if args.log:
        logs(gate, args.log)
    if args.placement:
        placement(gate, args.placement)
    if args.route:
        routing(gate, args.route)
    for path in args.summary:
        summary(gate, path, judge_slack=args.signoff is None)
    if args.signoff:
        signoff(gate, args.signoff)

    counts = gate.counts
    print(f"ci_gate {args.level}: {counts['PASS']} passed, {counts['PENDING']} pending, {counts['FAIL']} failed")
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()

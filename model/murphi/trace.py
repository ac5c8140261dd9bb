#!/usr/bin/env python3

import re
import sys


def parse(lines):
    steps = []
    state = {}
    rule = None
    for line in lines:
        line = line.rstrip("\n").strip()
        if line.startswith("The following is the error trace"):
            continue
        m = re.match(r'^(Startstate|Rule) (.*) fired\.$', line)
        if m:
            if rule is not None:
                steps.append((rule, dict(state)))
            rule = m.group(2)
            continue
        if line.startswith("End of the error trace"):
            if rule is not None:
                steps.append((rule, dict(state)))
            break
        m = re.match(r'^([A-Za-z_][\w\[\]\.]*):(.*)$', line)
        if m and rule is not None:
            state[m.group(1)] = m.group(2)
    return steps


def value(s, name):
    kind = s.get(name + ".kind", "Undefined")
    if kind == "MEMORY":
        return "m" + s.get(name + ".line", "?").split("_")[-1]
    if kind == "OLD":
        return "o" + s.get(name + ".line", "?").split("_")[-1]
    if kind == "WRITTEN":
        return "w" + s.get(name + ".writer", "?")
    if kind in ("Undefined",):
        return "-"
    return kind


def line_name(x):
    return "L" + x.split("_")[-1] if x.startswith("Line_") else x


def stage(s, name):
    work = s.get(name + ".work", "EMPTY")
    if work == "LOOKUP":
        r = s.get(name + ".id")
        op = {"READ": "rd", "PARTIAL": "pw", "FULL": "fw"}.get(s.get("req[%s].op" % r), "?")
        return "R%s %s %s" % (r, op, line_name(s.get("req[%s].line" % r, "?")))
    if work == "INSTALL":
        f = s.get("inst_fid", "?")
        return "I%s %s" % (f, line_name(s.get("fill[%s].line" % f, "?")))
    if work == "SCRUB":
        return "scrub"
    return "-"


def tables(s):
    ways = []
    w = 0
    while "row[%d].valid" % w in s:
        if s["row[%d].valid" % w] == "true" and s.get("retired[%d]" % w) != "true":
            d = "*" if s.get("dirty[%d]" % w) == "true" else ""
            ways.append("%s%s=%s" % (line_name(s["row[%d].line" % w]), d, value(s, "home_data[%d]" % w)))
        elif s.get("retired[%d]" % w) == "true":
            ways.append("retired")
        else:
            ways.append("-")
        w += 1
    near = "-"
    if s.get("near.valid") == "true":
        near = "w%s%s=%s" % (s["near.home"], "*" if s.get("near.dirty") == "true" else "", value(s, "near_data"))
    return "ways %s near %s mru %s" % (" ".join(ways), near, s.get("mru", "?"))


def pipeline(steps):
    print("%-5s %-12s %-12s %-34s %s" % ("cycle", "T0", "T1", "T1 outcome", "tables after the edge"))
    cycle = 0
    prev = steps[0][1]
    notes = []
    for rule, s in steps[1:]:
        if rule.startswith('"clock"'):
            t1 = stage(prev, "t1")
            outcome = ""
            work = prev.get("t1.work")
            if work == "LOOKUP":
                r = prev["t1.id"]
                after = s.get("req[%s].state" % r)
                outcome = {"DONE": "commit", "WAITING": "miss", "READY": "squash"}.get(after, after)
                if after == "ISSUED":
                    outcome = "squash"
                if outcome == "commit":
                    if s.get("pend[1].near_read") == "true" and s.get("pend[1].near_write") != "true":
                        outcome += ", from near"
                    elif s.get("pend[1].home_read") == "true":
                        outcome += ", from way %s" % s.get("pend[1].home_read_way")
                    if s.get("pend[1].near_write") == "true" and s.get("pend[1].near_source") == "COPY":
                        outcome += ", copy"
                    if s.get("pend[1].home_source") == "NEAR_LINE":
                        outcome += ", near line to way %s" % s.get("pend[1].home_write_way")
                    if s.get("pend[1].near_write") == "true" and s.get("pend[1].near_source") != "COPY":
                        outcome += ", near write"
                    elif s.get("pend[1].home_write") == "true" and s.get("pend[1].home_source") in ("QUEUE_DATA", "MERGE"):
                        outcome += ", way %s write" % s.get("pend[1].home_write_way")
                if prev.get("t1.held") == "true":
                    outcome += " (held row)"
                if prev.get("t1.fault", "NONE") not in ("NONE", "Undefined"):
                    outcome += " (tag %s)" % prev["t1.fault"].lower()
            elif work == "INSTALL":
                if s.get("inst_valid") == "false" or s.get("inst_fid") != prev.get("inst_fid"):
                    outcome = "install"
                    if s.get("pend[1].home_write") == "true":
                        outcome += " into way %s" % s.get("pend[1].home_write_way")
                    if s.get("pend[1].victim") == "true":
                        outcome += ", victim %s" % ("near" if s.get("pend[1].victim_from_near") == "true" else "home")
                    if prev.get("t1.held") == "true":
                        outcome += " (held row)"
                else:
                    outcome = "squash"
                    if prev.get("t1.fault", "NONE") not in ("NONE", "Undefined"):
                        outcome += " (tag %s)" % prev["t1.fault"].lower()
            elif work == "SCRUB":
                outcome = "scrub, row held"
            cycle += 1
            line = "%-5d %-12s %-12s %-34s %s" % (cycle, stage(prev, "t0"), t1, outcome, tables(s))
            if notes:
                line += "  [" + "; ".join(notes) + "]"
                notes = []
            print(line)
        elif rule.startswith('"request"'):
            m = re.search(r'op: (\w+), l: (\w+)', rule)
            n = int(prev.get("sent", "0"))
            notes.append("R%d %s %s arrives" % (n, m.group(1).lower(), line_name(m.group(2))))
        elif rule.startswith('"fill"'):
            f = re.search(r'f: (\d+)', rule).group(1)
            notes.append("fill %s %s returns" % (f, line_name(s.get("fill[%s].line" % f, "?"))))
        elif rule.startswith('"writeback"'):
            notes.append("writeback %s drains" % line_name(prev.get("victim[0].line", "?")))
        else:
            notes.append(rule)
        prev = s
    if notes:
        print("      " + "; ".join(notes))


def main():
    text = open(sys.argv[1]).read().splitlines() if len(sys.argv) > 1 else sys.stdin.read().splitlines()
    for i, line in enumerate(text):
        if line.strip().startswith("The following is the error trace"):
            print(text[i + 1].strip() if text[i + 1].strip() else text[i + 2].strip())
            break
    else:
        print("no counterexample")
        return
    steps = parse(text[i:])
    if not steps:
        return
    start = steps[0][0]
    print(start)
    print("start: " + tables(steps[0][1]))
    if any(r.startswith('"clock"') for r, _ in steps):
        pipeline(steps)
    else:
        for rule, s in steps[1:]:
            print(rule)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import math
import os
import sys

USAGE = """\
Judge flat timing reports. Each session prints a line for setup and one for
hold: PASS, FAIL for a negative worst slack or a failing endpoint, or
PENDING where a row of the pending file covers the miss. A report that is
missing, cut short or unparsed fails, as does a session of --sessions that
has no report. The exit code is 1 when a line fails and 2 when the arguments
are wrong.
"""


def read_pending(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                key, _, reason = line.partition(" ")
                rows.append((key, reason.strip()))
    return rows


# Flat timing is one of the project's own checks, so its rows take keys
# without a colon: flat_timing covers every session, and flat_timing_MODE_CORNER
# (such as flat_timing_func_FF) one session.
def cover(rows, session):
    for key, reason in rows:
        if key in ("flat_timing", f"flat_timing_{session}"):
            return key, reason
    return None


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    header = {}
    sections = {}
    current = None
    for line in text.splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            sections[current] = []
        elif current is None:
            key, _, value = line.partition(": ")
            header.setdefault(key, value.strip())
        elif line.strip():
            sections[current].append(line)
    if not header.get("mode") or not header.get("corner"):
        return None, f"{path} names no mode and corner"
    if "summary" not in sections:
        return None, f"{path} has no summary section"
    if not any(line.startswith("seconds:") for line in sections.get("session", [])):
        return None, f"{path} has no session section; the timing session did not finish"
    figures = {}
    for line in sections["summary"]:
        fields = line.split()
        if fields[0] not in ("setup", "hold"):
            continue
        try:
            if len(fields) != 4:
                raise ValueError
            figures[fields[0]] = (fields[1], float(fields[1]), float(fields[2]), int(fields[3]))
        except ValueError:
            return None, f"{path}: cannot parse the summary line '{line.strip()}'"
    for check in ("setup", "hold"):
        if check not in figures:
            return None, f"{path} has no {check} line in its summary"
    session = {"name": f"{header['mode']}_{header['corner']}", "figures": figures}
    for line in sections["session"]:
        name, _, value = line.partition(": ")
        session[name] = value.strip()
    return session, None


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--sessions", nargs="+", default=[], help="sessions that must each have a report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    counts = {"PASS": 0, "PENDING": 0, "FAIL": 0}

    def line(status, name, text):
        counts[status] += 1
        print(f"{status:<8} {name}  {text}", flush=True)

    try:
        rows = read_pending(args.pending)
    except OSError as error:
        rows = []
        line("FAIL", "pending", f"cannot read {args.pending}: {error.strerror}")

    seen = set()
    for path in args.reports:
        session, problem = read_report(path)
        if problem:
            line("FAIL", "report", problem)
            continue
        name = session["name"]
        seen.add(name)
        where = os.path.basename(path)
        if "seconds" in session:
            where += f", {session['seconds']} s, {session.get('peak_mb', '?')} MB"
        for check in ("setup", "hold"):
            text, worst, total, failing = session["figures"][check]
            detail = f"wns {text} ps, tns {total:.1f} ps, {failing} failing endpoints ({where})"
            # A slack that rounds to -0.0 is still a miss.
            if math.isnan(worst) or abs(worst) >= 1e29:
                line("FAIL", f"{name} {check}", f"{detail}: no constrained {check} path")
            elif worst < 0 or text.startswith("-") or failing > 0:
                row = cover(rows, name)
                if row:
                    line("PENDING", f"{name} {check}", f"{detail}; listed: {row[0]}  {row[1]}")
                else:
                    line("FAIL", f"{name} {check}", detail)
            else:
                line("PASS", f"{name} {check}", detail)
    for name in args.sessions:
        if name not in seen:
            line("FAIL", f"{name} report", "no report of this session")

    print(f"flat_verdict: {counts['PASS']} passed, {counts['PENDING']} pending, {counts['FAIL']} failed")
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()

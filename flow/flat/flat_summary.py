#!/usr/bin/env python3
"""Summary of the flat sta sessions: timing per mode, corner and check, or clock arrival per level."""

import argparse
import json
import re
import sys
from pathlib import Path

SLICES = ["slice_0", "slice_1", "slice_2", "slice_3"]
CHECKS = ["setup", "hold"]
CLOCK_GROUPS = ["top_registers"] + [f"{slice}_registers" for slice in SLICES] + \
    ["all_registers", "slice_macros", "top_macros"]
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

# Fields after the kind, as patterns
LINE_FORMS = {
    "session": [r"func|shift", r"SS|FF"],
    "input": [r"\S+", r"\d+", r"\S+"],
    "unannotated": [r"\d+"],
    "unclocked": [r"\d+"],
    "stopped": [r"\d+"],
    "reference": [r"\S+", r"\S+", NUMBER, NUMBER],
    "mean": [r"clk", NUMBER],
    "check": [r"setup|hold", NUMBER, NUMBER, r"\d+"],
    "worst": [r"setup|hold", r"\d+", NUMBER, r"\S+", r"\S+", r"\S+", r"\S+"],
    "boundary": [r"setup|hold", r"\d+", NUMBER, r"\S+", r"\S+", r"\S+", r"\S+"],
    "inside": [r"setup|hold", r"slice_\d", NUMBER, r"\S+", r"\S+", r"\S+", r"\S+"],
    "clock": [r"clk", r"\S+", r"\d+", NUMBER, NUMBER, NUMBER, NUMBER],
    "done": [],
}


class Broken(Exception):
    pass


def read_session(folder):
    """Everything one session wrote, or Broken with the reason it can't be judged."""
    folder = Path(folder)
    status = folder / "status"
    if not status.exists():
        raise Broken(f"{folder}: the session did not run")
    if status.read_text().strip() != "0":
        raise Broken(f"{folder}: sta exited with {status.read_text().strip()}, see {folder}/sta.log")
    log = (folder / "sta.log").read_text()
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors:
        raise Broken(f"{folder}: sta error: {errors[0]}")
    if not re.search(r"^flat session \S+ \S+ finished$", log, re.M):
        raise Broken(f"{folder}: sta.log has no closing line")
    facts = folder / "facts.tsv"
    if not facts.exists():
        raise Broken(f"{folder}: no facts.tsv")

    session = {"folder": folder, "lines": [], "warnings": sum(line.startswith("Warning") for line in log.splitlines())}
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        form = LINE_FORMS.get(fields[0])
        if form is None or len(fields) - 1 != len(form) or not all(
                re.fullmatch(pattern, field) for pattern, field in zip(form, fields[1:])):
            raise Broken(f"{facts}:{number}: unparsed line: {line}")
        session["lines"].append(fields)

    kinds = [fields[0] for fields in session["lines"]]
    if kinds[0] != "session" or kinds[-1] != "done":
        raise Broken(f"{facts}: incomplete")
    session["mode"], session["corner"] = session["lines"][0][1:3]
    return session


def select(session, kind, *leading):
    return [fields[1 + len(leading):] for fields in session["lines"]
            if fields[0] == kind and fields[1:1 + len(leading)] == list(leading)]


def one(session, kind, *leading):
    found = select(session, kind, *leading)
    if len(found) != 1:
        raise Broken(f"{session['folder']}: expected one '{' '.join((kind,) + leading)}' line, found {len(found)}")
    return found[0]


def count_paths(report):
    if not report.exists():
        raise Broken(f"{report}: missing")
    return len(re.findall(r"^\s*\S+\s+slack \((?:MET|VIOLATED)\)", report.read_text(), re.M))


def slice_figures(folder):
    """The slice's own sign-off slacks in ps, keyed by (check, mode, corner); empty if unreadable."""
    try:
        figures = json.loads((Path(folder) / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError):
        return {}
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|FF)_ns", name)
        if match and isinstance(value, (int, float)):
            found[match.groups()] = value * 1000
    return found


def timing_rows(session, own):
    """(row text, failures) for each check of one session."""
    rows = []
    failures = []
    folder = session["folder"]
    unclocked = int(one(session, "unclocked")[0])
    unannotated = int(one(session, "unannotated")[0])
    if unclocked:
        failures.append(f"{session['mode']} {session['corner']}: {unclocked} register clock pins without a clock")
    if unannotated:
        failures.append(f"{session['mode']} {session['corner']}: {unannotated} drivers without parasitics")
    for check in CHECKS:
        wns, tns, violators = one(session, "check", check)
        worst = select(session, "worst", check)
        boundary = select(session, "boundary", check)
        inside = select(session, "inside", check)
        if not worst or not boundary or sorted(fields[0] for fields in inside) != SLICES:
            raise Broken(f"{folder}: {check} paths missing")
        for report, listed in ((f"{check}.rpt", worst), (f"{check}_boundary.rpt", boundary), (f"{check}_inside.rpt", inside)):
            if count_paths(folder / report) != len(listed):
                raise Broken(f"{folder}/{report}: holds a different number of paths from facts.tsv")
        boundary_worst = min(boundary, key=lambda fields: float(fields[1]))
        inside_worst = min(inside, key=lambda fields: float(fields[1]))
        own_slack = own.get((check, session["mode"], session["corner"]))
        own_text = "n/a" if own_slack is None else f"{own_slack:.2f}"
        verdict = "PASS" if float(wns) >= 0 and int(violators) == 0 else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{session['mode']} {session['corner']} {check}: worst slack {wns} ps, {violators} endpoints")
        rows.append(f"{session['mode']:<6}{session['corner']:<7}{check:<7}{float(wns):>10.2f}{float(tns):>12.2f}"
                    f"{int(violators):>7}{float(boundary_worst[1]):>11.2f}{float(inside_worst[1]):>10.2f}"
                    f"{own_text:>10}  {inside_worst[0]:<9}{verdict}")
    return rows, failures


def timing(args):
    lines = [
        "Flat timing, slice and top",
        f"slice sign-off output: {args.slice}",
        f"top sign-off output:   {args.top}",
        "",
        "Slacks in ps. 'across' is the worst path with one end inside a slice and the other outside it,",
        "'inside' the worst path with both ends in one slice, and 'slice own' the slice's own sign-off",
        "slack for the same mode and corner (n/a where its report.json could not be read).",
        "",
        f"{'mode':<6}{'corner':<7}{'check':<7}{'worst':>10}{'total neg.':>12}{'ends':>7}{'across':>11}"
        f"{'inside':>10}{'slice own':>10}  {'in':<9}verdict",
    ]
    failures = []
    own = slice_figures(args.slice)
    for folder in args.sessions:
        try:
            session = read_session(folder)
            rows, found = timing_rows(session, own)
            lines += rows
            failures += found
        except Broken as reason:
            lines.append(f"{Path(folder).name:<20}could not be judged: {reason}")
            failures.append(str(reason))
    lines.append("")
    lines += [f"failed: {failure}" for failure in failures]
    lines.append("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return lines, failures


def clock(args):
    lines = [
        "Clock arrival of clk at every level",
        f"slice sign-off output: {args.slice}",
        f"top sign-off output:   {args.top}",
        "",
        "Arrival in ps from the clk port, midway between early and late, rising edge. Registers are the",
        "flops; macros are the read and write clock pins of the RAMs.",
        "",
    ]
    failures = []
    for folder in args.sessions:
        try:
            session = read_session(folder)
            lines.append(f"{session['mode']} {session['corner']}")
            lines.append(f"  {'group':<20}{'pins':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}")
            for group in CLOCK_GROUPS:
                pins, low, mean, high, skew = one(session, "clock", "clk", group)
                lines.append(f"  {group:<20}{int(pins):>7}{float(low):>9.2f}{float(mean):>9.2f}{float(high):>9.2f}{float(skew):>9.2f}")
            top_mean = float(one(session, "clock", "clk", "top_registers")[2])
            helper_mean = float(one(session, "mean", "clk")[0])
            lines.append(f"  The port budgets count from {helper_mean:.2f} ps here, the mean over the flops of both")
            lines.append(f"  levels and the macros' read clocks, against {top_mean:.2f} ps over the top's flops alone.")
            for name, pin, early, late in select(session, "reference"):
                lines.append(f"  reference pin of {name}: {pin} ({float(early):.2f} to {float(late):.2f} ps)")
            lines.append("")
        except Broken as reason:
            lines.append(f"{Path(folder).name}: could not be judged: {reason}")
            failures.append(str(reason))
    lines.append("CLOCK REPORT " + ("FAIL" if failures else "COMPLETE"))
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    lines, failures = timing(args) if args.kind == "timing" else clock(args)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

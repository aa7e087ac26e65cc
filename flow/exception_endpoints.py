#!/usr/bin/env python3
"""Break the endpoints that the sign-off's timing exceptions cover down by exception.

The sign-off command counts, for each exception of each mode, the endpoints that it covers, and names the
launch and capture clocks of the register paths under it. This script reads those lines from each mode's
audit and sorts every exception into a reset-pin exception or a clock-domain crossing, from its own text
in the constraints. It fails on an exception that fits neither, on a crossing whose clock pairs include one
clock to itself, on a line that it can't read, and when the total differs from the report's figure.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups")


def sdc_line(root, site):
    # The audit names the constraints by the path of the checkout that ran; the repository's own copy is used.
    path, number = site.rsplit(":", 1)
    relative = path[path.index("constraints/"):]
    lines = (root / relative).read_text().splitlines()
    index = int(number) - 1
    command = lines[index].strip()
    reason = []
    above = index - 1
    while above >= 0 and lines[above].startswith("#"):
        reason.insert(0, lines[above].lstrip("# ").strip())
        above -= 1
    # A group label (a short comment with no full stop ahead of the reason) is left out.
    if len(reason) > 1 and "." not in reason[0] and len(reason[0].split()) <= 5:
        reason.pop(0)
    return relative, int(number), command, " ".join(reason)


def classify(command, reset_ports, clocks):
    words = command.split()
    from_port = re.search(r"-from \[get_ports (\w+)\]", command)
    from_clock = re.search(r"-from \[get_clocks (\w+)\]", command)
    to_clock = re.search(r"-to \[get_clocks (\w+)\]", command)
    others = [word for word in words if word.startswith("-") and word not in
              ("-from", "-to", "-hold", "-setup", "-ignore_clock_latency")]
    if others:
        return None, f"options beyond -from and -to: {' '.join(others)}"
    if from_port and not to_clock and "-to" not in words:
        if from_port.group(1) in reset_ports:
            return "reset pin", f"from {from_port.group(1)}"
        return None, f"from port {from_port.group(1)}, which is not a reset"
    if from_clock and to_clock:
        launch, capture = from_clock.group(1), to_clock.group(1)
        if launch != capture and launch in clocks and capture in clocks:
            return "clock crossing", f"{launch} to {capture}"
        return None, f"{launch} to {capture}"
    return None, "neither a reset pin nor a pair of clocks"


def group(pin):
    # Bits of one register share a row: core_data[7]$_DFFE_PP_/D becomes core_data[*]
    name = re.sub(r"\$_\w+_/\w+$", "", pin)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the level's report.json from the sign-off command")
    parser.add_argument("--audit", nargs="+", required=True, metavar="MODE=AUDIT_TSV")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--root", default=".", help="repository root, where constraints/ lies")
    args = parser.parse_args()

    root = Path(args.root)
    design = json.loads(Path(args.design).read_text())
    reset_ports = {design["reset"]["port"]} | {entry["port"] for entry in design.get("more_resets") or []}
    clocks = {entry["port"] for entry in design["clocks"]}
    report = json.loads(Path(args.report).read_text())
    expected = report["checks"]["exceptions"]["figures"]["excepted_endpoints"]["value"]

    failures = []
    rows = []
    crossing_ends = defaultdict(lambda: defaultdict(set))
    for entry in args.audit:
        mode, path = entry.split("=", 1)
        covers = {}
        pairs = defaultdict(set)
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "covers":
                if len(fields) != 4 or fields[1] not in EXCEPTION_COMMANDS:
                    failures.append(f"{path}:{number}: unread covers line: {line}")
                    continue
                covers[fields[2]] = (fields[1], int(fields[3]))
            elif fields[0] == "between":
                if len(fields) != 9:
                    failures.append(f"{path}:{number}: unread between line: {line}")
                    continue
                pairs[fields[2]].add((fields[6], fields[7], fields[8]))
            elif fields[0] == "start":
                if len(fields) != 5:
                    failures.append(f"{path}:{number}: unread start line: {line}")
                    continue
                crossing_ends[mode][(fields[1], fields[2])].add((group(fields[3]), group(fields[4])))
        if not covers:
            failures.append(f"{path}: no covers line")

        for site, (command_name, count) in covers.items():
            relative, line_number, command, reason = sdc_line(root, site)
            if not command.startswith(command_name):
                failures.append(f"{relative}:{line_number} holds '{command}', not the {command_name} that the audit names")
                continue
            kind, detail = classify(command, reset_ports, clocks)
            if kind == "clock crossing":
                same = [pin for launch, capture, pin in pairs[site] if launch == capture]
                if same:
                    kind = None
                    detail += f", but it covers paths inside one clock, such as {same[0]}"
            if kind is None:
                failures.append(f"{relative}:{line_number} ({mode}, {count} endpoints) is no reset-pin or crossing "
                                f"exception: {detail}")
            if not reason:
                failures.append(f"{relative}:{line_number} has no comment above it")
            rows.append((mode, relative, line_number, command, count, kind or "unclassified", detail, reason))

    # Every exception that the constraints hold must have been audited.
    for mode, relative in {(row[0], row[1]) for row in rows}:
        written = [line for line in (root / relative).read_text().splitlines() if line.startswith(EXCEPTION_COMMANDS)]
        audited = [row for row in rows if row[0] == mode and row[1] == relative]
        if len(written) != len(audited):
            failures.append(f"{relative} holds {len(written)} exceptions, the {mode} audit covers {len(audited)}")

    total = sum(row[4] for row in rows)
    if total != expected:
        failures.append(f"the audits cover {total} endpoints, the report's excepted_endpoints is {expected}")

    print("Exceptions by line")
    print()
    for mode, relative, line_number, command, count, kind, detail, reason in rows:
        print(f"{mode:6} {relative}:{line_number:<3} {count:5}  {kind}, {detail}")
        print(f"       {command}")
        print(f"       reason: {reason}")
    print()
    print("Crossing endpoints by register (endpoint <- startpoint)")
    print()
    for mode, by_pair in crossing_ends.items():
        for (launch, capture), ends in sorted(by_pair.items()):
            for end, start in sorted(ends):
                print(f"{mode:6} {launch} to {capture}: {end} <- {start}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {len(rows)} exceptions cover {total} endpoints, every one from a reset pin or across the clocks")


if __name__ == "__main__":
    main()

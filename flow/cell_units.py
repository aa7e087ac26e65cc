#!/usr/bin/env python3
"""Count the top's synthesized cells by unit.

The netlist comes from a synthesis that keeps every module and names each cell after the instance that
holds it, so the path at the front of a cell's name gives its unit. Every cell must fall in exactly one
unit, and the counts must add up to the total that synthesis reported.
"""

import argparse
import re
import sys
from collections import Counter

# Path prefixes, most specific first. A name without a path is logic of the top module itself.
UNITS = [
    ("core port, snoop output", r"cores\[\d\]\.port\.snoop_output\."),
    ("core port, lookup queue registers", r"cores\[\d\]\.port\.queue\[\d+\]\[\d+\]\$"),
    ("core port, other", r"cores\[\d\]\.port\."),
    ("crossbar, lookup and update buffers", r"slices\[\d\]\.crossbar\.cores\[\d\]\."),
    ("crossbar, system buffer", r"slices\[\d\]\.crossbar\.system_buffer\."),
    ("crossbar, arbiters and slice registers", r"slices\[\d\]\.crossbar\."),
    ("result dispatch", r"slices\[\d\]\.dispatch\."),
    ("snoop queue RAMs", r"snoop_queue\.banks\[\d\]\.ram\.macro$"),
    ("snoop queue", r"snoop_queue\."),
    ("register block, fabric side", r"register_block\."),
    ("register block, core side", r"core_registers\."),
    ("reset and filter-enable synchronizers", r"(core_reset_sync|fabric_reset_sync|core_reset_in_fabric|fabric_reset_in_core|filter_enable_sync)\."),
    ("slices (black boxes)", r"slice_\d$"),
    ("top module logic", r"[^.]+$"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--results", required=True, help="synthesis results with the 'cells' and 'registers' lines")
    args = parser.parse_args()

    totals = {}
    with open(args.results) as handle:
        for line in handle:
            found = re.match(r"(cells|registers)\s+(\d+)$", line.strip())
            if found:
                totals[found.group(1)] = int(found.group(2))
    if "cells" not in totals:
        sys.exit(f"{args.results}: no cells line")

    cells = Counter()
    registers = Counter()
    unmatched = []
    in_module = False
    with open(args.netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            found = INSTANCE.match(line) if in_module else None
            if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            unit = next((unit for unit, pattern in UNITS if re.match(pattern, name)), None)
            if unit is None:
                unmatched.append(name)
                continue
            cells[unit] += 1
            if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
                registers[unit] += 1

    counted = sum(cells.values())
    print(f"{'unit':42} {'cells':>7} {'share':>6} {'registers':>9}")
    for unit, _ in UNITS:
        share = 100 * cells[unit] / max(counted, 1)
        print(f"{unit:42} {cells[unit]:7} {share:5.1f}% {registers[unit]:9}")
    print(f"{'total':42} {counted:7} {100:5.1f}% {sum(registers.values()):9}")

    failures = [f"no unit for {name}" for name in unmatched[:10]]
    if counted != totals["cells"]:
        failures.append(f"{counted} cells counted, synthesis reports {totals['cells']}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()

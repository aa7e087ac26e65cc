#!/usr/bin/env python3
"""Cells and area of the slice, the ECO slice and the top by class and by the stage that added them."""

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

SLICE_RESULTS = "flow_slice/results/asap7/filter_slice/base"
ECO_RESULTS = "flow_slice_eco/results/asap7/filter_slice/base"
TOP_RESULTS = "flow_top/results/asap7/snoop_filter/base"
SLICE_STAGES = ["1_synth", "2_1_floorplan", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_place",
                "4_cts", "5_1_grt", "5_route", "6_final"]
ECO_STAGES = ["5_eco_0_start", "5_eco_0_decision", "5_eco_1_edit", "5_eco_1_patch", "5_eco_2_repaired",
              "5_route", "6_final"]
# The top's repair after placement reads the detailed placement and feeds the clock tree
TOP_STAGES = ["1_synth", "2_1_floorplan", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_place",
              "3_6_place_repaired", "4_cts", "5_1_grt", "5_4_route_eco", "5_5_route_margin_eco",
              "5_6_route_slew_eco", "5_route", "6_final"]
DESIGNS = {
    "slice": [(SLICE_RESULTS, stage) for stage in SLICE_STAGES],
    "eco": [(SLICE_RESULTS, stage) for stage in SLICE_STAGES] + [(ECO_RESULTS, stage) for stage in ECO_STAGES],
    "top": [(TOP_RESULTS, stage) for stage in TOP_STAGES],
}
TITLES = {"slice": "Closed slice", "eco": "ECO slice", "top": "Top"}

CLASSES = ["registers", "clock gates", "logic", "synthesis buffers and inverters", "port buffers", "scan",
           "electrical repair", "setup repair", "hold repair", "clock tree", "ECO edit", "taps", "RAMs and blocks",
           "other"]
GROUPS = ["synthesis", "floorplan", "placement", "CTS", "global route", "route and ECO"]

# Timing-driven placement and the resize step run only the design repair, which names some of its buffers
# "rebuffer" as the setup repair does, so those two stages decide what a rebuffer is.
ELECTRICAL_STAGES = {"3_3_place_gp", "3_4_place_resized"}
FILL = re.compile(r"^(FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
ELECTRICAL = re.compile(r"^(load_slew|max_length|max_cap|fanout|wire|split|slew_eco)\d*$")


class AreaError(Exception):
    pass


def group_of(label):
    stage = label.removeprefix("eco ")
    if label.startswith("eco ") or stage.startswith(("5_2", "5_3", "5_4", "5_5", "5_6", "5_route", "6_")):
        return "route and ECO"
    for prefix, group in (("1_", "synthesis"), ("2_", "floorplan"), ("3_", "placement"), ("4_", "CTS"),
                          ("5_1", "global route")):
        if stage.startswith(prefix):
            return group
    raise AreaError(f"stage {label} belongs to no group")


def classify(name, master, master_type, stage, synthesized):
    """Class of one instance from its name, its master and the stage that added it."""
    if master_type == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "taps"
    if master_type.startswith("BLOCK"):
        return "RAMs and blocks"
    if name.startswith("clkbuf_") or re.match(r"^slice_\d+_clock_delay\d+$", name):
        return "clock tree"
    if re.match(r"^hold\d+$", name):
        return "hold repair"
    if ELECTRICAL.match(name):
        return "electrical repair"
    if re.match(r"^rebuffer\d+$", name):
        return "electrical repair" if stage in ELECTRICAL_STAGES else "setup repair"
    if re.match(r"^remap\d+$", name):
        return "setup repair"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"^scan_out_(buffer|gate)_\d+$", name):
        return "scan"
    if re.match(r"^eco_(decision_)?\d+$", name):
        return "ECO edit"

    # Synthesized cells keep the class of their synthesized master through every resize
    origin = synthesized.get(name, master)
    if REGISTER.match(origin):
        return "registers"
    if origin.startswith("ICG"):
        return "clock gates"
    if name in synthesized:
        return "synthesis buffers and inverters" if BUFFER.match(origin) else "logic"
    if master.startswith(("TIEHI", "TIELO")):
        return "logic"
    return "other"


def read_list(path):
    """Instances of one stage as name -> (master, area, master type), fill left out, and the core area."""
    if not os.path.isfile(path):
        raise AreaError(f"no instance list: {path}")
    instances = {}
    core = None
    fill = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# core "):
                width, height = (float(word) for word in line.split()[2:4])
                core = width * height
                continue
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise AreaError(f"can't read line {number} of {path}")
            name, master, area, master_type = fields
            if FILL.match(master):
                fill += 1
                continue
            instances[name] = (master, float(area), master_type)
    if not instances or core is None:
        raise AreaError(f"{path} holds no instances or no core")
    return instances, core, fill


def list_stages(arguments, run, build, design):
    """Write one instance list per stage database of a run, in parallel."""
    jobs = []
    for results, stage in DESIGNS[design]:
        database = os.path.join(build, results, stage + ".odb")
        if not os.path.isfile(database):
            raise AreaError(f"run {run}: no database {database}")
        folder = os.path.join(arguments.work, run, results.split("/")[0])
        os.makedirs(folder, exist_ok=True)
        jobs.append((database, os.path.join(folder, stage + ".tsv")))

    def run_lister(job):
        database, listing = job
        if os.path.isfile(listing) and os.path.getmtime(listing) >= os.path.getmtime(database):
            return listing
        environment = dict(os.environ, AREA_DB=database, AREA_LIST=listing)
        done = subprocess.run(shlex.split(arguments.layout) + [arguments.lister], env=environment,
                              capture_output=True, text=True)
        if done.returncode != 0 or not os.path.isfile(listing):
            raise AreaError(f"listing {database} failed: {(done.stdout + done.stderr).strip()[-300:]}")
        return listing

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        return list(pool.map(run_lister, jobs))


def ledger(listings, labels):
    """Cells and area by class in the last stage, and what each stage added, removed and resized."""
    stages = [read_list(path) for path in listings]
    synthesized = {name: master for name, (master, _, _) in stages[0][0].items()}
    added_at = {}
    # Per (stage, class): added, added um2, removed, removed um2, resized, resize um2
    by_stage = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    previous = {}
    for label, (instances, _, _) in zip(labels, stages):
        for name, (master, area, master_type) in instances.items():
            if name not in previous:
                added_at.setdefault(name, label)
                row = by_stage[(label, classify(name, master, master_type, added_at[name], synthesized))]
                row[0] += 1
                row[1] += area
            elif previous[name][0] != master:
                row = by_stage[(label, classify(name, master, master_type, added_at[name], synthesized))]
                row[4] += 1
                row[5] += area - previous[name][1]
        for name in previous.keys() - instances.keys():
            master, area, master_type = previous[name]
            row = by_stage[(label, classify(name, master, master_type, added_at[name], synthesized))]
            row[2] += 1
            row[3] += area
        previous = instances

    final, core, fill = stages[-1]
    classes = {}
    for name, (master, area, master_type) in final.items():
        group = classify(name, master, master_type, added_at[name], synthesized)
        entry = classes.setdefault(group, [0, 0.0, collections.Counter()])
        entry[0] += 1
        entry[1] += area
        if group == "other":
            entry[2][re.sub(r"\d+", "N", name)] += 1

    # Every stage's additions, removals and resizes must add up to the last stage's area
    for group in set(classes) | {kind for _, kind in by_stage}:
        total = sum(row[1] - row[3] + row[5] for (_, kind), row in by_stage.items() if kind == group)
        area = classes.get(group, [0, 0.0])[1]
        if abs(total - area) > 0.01:
            raise AreaError(f"class {group}: stages add up to {total:.3f} um2, the last stage holds {area:.3f}")
    return {"classes": classes, "stages": by_stage, "core": core, "fill": fill, "labels": labels}


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def signed(value):
    return f"{value:+,.1f}"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def net(row):
    return row[1] - row[3] + row[5]


def grouped(result):
    """Stage rows summed by group: (group, class) -> the six sums."""
    sums = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for (label, kind), row in result["stages"].items():
        target = sums[(group_of(label), kind)]
        for index in range(6):
            target[index] += row[index]
    return sums


def write_design(design, results, out):
    runs = list(results)
    pair = len(runs) == 2
    title = TITLES[design]
    out += [title, "-" * len(title), ""]

    # Classes in the last stage
    header = ["class"] + [f"{run} {kind}" for run in runs for kind in ("cells", "um2")]
    if pair:
        header.append("change um2")
    rows = []
    for group in CLASSES:
        if not any(group in results[run]["classes"] for run in runs):
            continue
        row = [group]
        for run in runs:
            count, area, _ = results[run]["classes"].get(group, [0, 0.0, None])
            row += [number(count), number(area, 1)]
        if pair:
            areas = [results[run]["classes"].get(group, [0, 0.0])[1] for run in runs]
            row.append(signed(areas[1] - areas[0]))
        rows.append(row)
    totals = {}
    for run in runs:
        classes = results[run]["classes"]
        area = sum(entry[1] for entry in classes.values())
        cells = sum(entry[0] for group, entry in classes.items() if group != "RAMs and blocks")
        placed = cells - classes.get("taps", [0])[0]
        totals[run] = (cells, placed, area, 100 * area / results[run]["core"])
    row = ["total, macros counted in area only"]
    for run in runs:
        cells, _, area, percent = totals[run]
        row += [number(cells), f"{number(area, 1)} ({percent:.2f}%)"]
    if pair:
        row.append(signed(totals[runs[1]][2] - totals[runs[0]][2]))
    rows.append(row)
    out += [simple_table(header, rows), ""]
    placed = ", ".join(f"{number(totals[run][1])} in {run}" for run in runs)
    out += [f"Placed cells without taps and macros: {placed}. The percentage is of the core area.", ""]

    # Stage groups
    sums = {run: grouped(results[run]) for run in runs}
    header = ["stage"] + [f"{run} {kind}" for run in runs for kind in ("added", "removed", "resized", "net um2")]
    if pair:
        header.append("change um2")
    rows = []
    for group in GROUPS:
        row = [group]
        nets = []
        for run in runs:
            picked = [entry for (stage, _), entry in sums[run].items() if stage == group]
            total = [sum(entry[index] for entry in picked) for index in range(6)]
            nets.append(net(total))
            row += [number(total[0]), number(total[2]), number(total[4]), signed(nets[-1])]
        if pair:
            row.append(signed(nets[1] - nets[0]))
        rows.append(row)
    out += [simple_table(header, rows), ""]

    # Class by stage group: net area, or its change between the two runs
    columns = [group for group in GROUPS if group != "synthesis"]
    header = ["class"] + columns
    rows = []
    for kind in CLASSES:
        values = []
        for group in columns:
            if pair:
                values.append(net(sums[runs[1]].get((group, kind), [0] * 6))
                              - net(sums[runs[0]].get((group, kind), [0] * 6)))
            else:
                values.append(net(sums[runs[0]].get((group, kind), [0] * 6)))
        if any(abs(value) >= 0.05 for value in values):
            rows.append([kind] + [signed(value) for value in values])
    what = f"{runs[1]} less {runs[0]}" if pair else runs[0]
    out += [f"Net um2 by class and stage after synthesis, {what}:", "", simple_table(header, rows), ""]

    # Every stage of the flow
    labels = []
    for run in runs:
        labels += [label for label in results[run]["labels"] if label not in labels]
    header = ["flow stage"] + [f"{run} {kind}" for run in runs for kind in ("added", "removed", "resized", "net um2")]
    rows = []
    for label in labels:
        row = [label]
        for run in runs:
            if label not in results[run]["labels"]:
                row += ["n/a"] * 4
                continue
            picked = [entry for (stage, _), entry in results[run]["stages"].items() if stage == label]
            total = [sum(entry[index] for entry in picked) for index in range(6)]
            row += [number(total[0]), number(total[2]), number(total[4]), signed(net(total))]
        rows.append(row)
    out += [simple_table(header, rows), ""]

    for run in runs:
        other = results[run]["classes"].get("other")
        if other:
            names = ", ".join(f"{name} ({count})" for name, count in other[2].most_common(8))
            out += [f"Run {run}: {other[0]} cells ({other[1]:.1f} um2) of no known class: {names}.", ""]
            print(f"area_by_class: {title}, run {run}: {other[0]} cells of no known class: {names}",
                  file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs the lister script")
    parser.add_argument("--lister", required=True, help="script that lists one database's instances")
    parser.add_argument("--work", required=True, help="folder for the instance lists")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    for design in DESIGNS:
        parser.add_argument(f"--{design}", action="append", default=[], metavar="RUN=BUILD",
                            help=f"a run's build folder to read the {TITLES[design].lower()} from")
    arguments = parser.parse_args()

    out = []
    try:
        for design in DESIGNS:
            results = {}
            for entry in getattr(arguments, design):
                run, _, build = entry.partition("=")
                if not run or not build:
                    raise AreaError(f"--{design} {entry}: RUN=BUILD expected")
                listings = list_stages(arguments, run, build, design)
                labels = [stage if folder != ECO_RESULTS else "eco " + stage for folder, stage in DESIGNS[design]]
                results[run] = ledger(listings, labels)
            if len(results) > 2:
                raise AreaError(f"--{design}: one or two runs are compared")
            if results:
                write_design(design, results, out)
    except AreaError as error:
        print(f"area_by_class: {error}", file=sys.stderr)
        return 1

    if not out:
        print("area_by_class: no run given", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

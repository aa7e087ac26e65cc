#!/usr/bin/env python3
"""Hold both levels' sign-off outputs to the targets that the sign-off command does not judge."""

import argparse
import json
import os
import re
import sys
import tomllib

from check_floorplan import (CheckError, MAX_CHANNEL_UM, SLICE_UTILIZATION_PCT, read_def, read_lefs,
                             read_text)

# Limits of the specification
SLVT_MAX_PCT = 28.0
IR_DROP_PCT = {"filter_slice": 1.0, "snoop_filter": 2.0}
IR_DROP_TOTAL_PCT = 3.0
MACRO_FLOOR_MW = 3.0
SLVT_LIMIT = f"at most {SLVT_MAX_PCT:.0f}%"
CHANNEL_LIMIT = f"at most {MAX_CHANNEL_UM:.0f} um"
MACRO_LIMIT = f"at least {MACRO_FLOOR_MW:.0f} mW per macro"
# The specification gives 53% to the whole percent, so the routed figure must round to it
UTILIZATION_LOW_PCT = SLICE_UTILIZATION_PCT - 0.5
UTILIZATION_HIGH_PCT = SLICE_UTILIZATION_PCT + 0.5
UTILIZATION_LIMIT = f"{SLICE_UTILIZATION_PCT:.0f}% to the whole percent ({UTILIZATION_LOW_PCT:.1f} to under {UTILIZATION_HIGH_PCT:.1f}%)"

SLICE = "filter_slice"
TOP = "snoop_filter"
SLICE_INSTANCES = ["slice_0", "slice_1", "slice_2", "slice_3"]
SRAM_MACROS = {"fakeregfile_64x64"}
RAILS = ["VDD", "VSS"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
PLATFORM_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]


class Report:
    def __init__(self):
        self.rows = []

    def add(self, item, level, figure, limit, passed, source):
        self.rows.append((item, level, figure, limit, "PASS" if passed else "FAIL", source))

    def failed(self):
        return sum(1 for row in self.rows if row[4] == "FAIL")

    def text(self):
        lines = ["item\tlevel\tfigure\tlimit\tresult\tsource"]
        lines += ["\t".join(row) for row in self.rows]
        return "\n".join(lines) + "\n"


def read_instances(path):
    """Instances of a flat structural netlist, as (master, name) pairs."""
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, where one flat module is expected")
    header_end = text.find(";", text.find("module"))
    body_end = text.rfind("endmodule")
    if header_end < 0 or body_end < header_end:
        raise CheckError(f"{path} has no complete module")

    instances = []
    for statement in text[header_end + 1:body_end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"can't read this statement of {path}: {' '.join(statement.split())[:80]}")
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise CheckError(f"{path} holds no instances")
    return instances


def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"not reported: {path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"{path} is not JSON ({error})")
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')}, not {level}")
    return report


def rail_drops(report, path):
    """Static drop of each rail in percent from the items of the report's ir check, or why it can't be read."""
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CheckError(f"not reported: {path} has no ir items")
    drops = {}
    for item in check["items"]:
        rail = re.match(r"^drop/(\S+)$", item.get("name", ""))
        if not rail:
            raise CheckError(f"can't read ir item {item.get('name')!r} of {path}")
        figure = re.match(r"^\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if figure:
            drops[rail.group(1)] = float(figure.group(1))
        else:
            drops[rail.group(1)] = f"can't read {item.get('text', '')[:60]!r}"
    return drops


def analysed_power(path):
    """Power in W of each instance as the IR analysis of one rail was given it."""
    text = read_text(path, "IR analysis script")
    line = re.search(r"^set ::so::watts \[list (.*)\]\s*$", text, re.M)
    if not line:
        raise CheckError(f"{path} has no instance power list")
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', line.group(1))
    if not words or len(words) % 2:
        raise CheckError(f"can't read the instance power list of {path}")
    try:
        return {name.replace("\\", ""): float(watts) for name, watts in zip(words[0::2], words[1::2])}
    except ValueError as error:
        raise CheckError(f"can't read the instance power list of {path} ({error})")


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# SLVT share
def check_slvt(report, level, netlist):
    instances = read_instances(netlist)
    flavours = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macros = {}
    for master, name in instances:
        flavour = STANDARD_CELL.search(master)
        if flavour and PHYSICAL_ONLY.match(master):
            physical += 1
        elif flavour:
            flavours[flavour.group(1)] += 1
        elif master in SRAM_MACROS or master == SLICE:
            macros[master] = macros.get(master, 0) + 1
        else:
            raise CheckError(f"{name} is a {master}, which is neither an ASAP7 standard cell nor a known macro")
    counted = sum(flavours.values())
    if counted == 0:
        raise CheckError(f"{netlist} holds no standard cell")
    share = 100.0 * flavours["SL"] / counted
    left_out = [f"{count} {master}" for master, count in sorted(macros.items())]
    if physical:
        left_out.append(f"{physical} filler, decap or tap cells")
    else:
        left_out.append("no filler, decap or tap cell is in the netlist")
    figure = (f"{share:.1f}% ({flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT of {counted} "
              f"standard cells; left out: {', '.join(left_out)})")
    report.add("SLVT share", level, figure, SLVT_LIMIT, share <= SLVT_MAX_PCT, netlist)


# Slice utilization
def check_utilization(report, level, def_file, lefs):
    masters = read_lefs(lefs)
    site = None
    for path in lefs:
        match = re.search(r"^SITE\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path, "LEF"),
                          re.S | re.M)
        if match:
            site = match.groups()
            break
    if site is None:
        raise CheckError("no LEF given describes a placement site")

    text = read_text(def_file, "routed DEF")
    layout = read_def(def_file)
    if layout["design"] != level:
        raise CheckError(f"{def_file} holds {layout['design']}, not {level}")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                      text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
        raise CheckError(f"can't read the rows of {def_file} (horizontal rows of one site expected)")
    if {row[0] for row in rows} != {site[0]}:
        raise CheckError(f"the rows of {def_file} use sites {sorted({row[0] for row in rows})}, not {site[0]}")
    site_height = float(site[2])
    core_x0 = min(int(row[1]) for row in rows) / scale
    core_y0 = min(int(row[2]) for row in rows) / scale
    core_x1 = max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows) / scale
    core_y1 = max(int(row[2]) for row in rows) / scale + site_height
    core = (core_x1 - core_x0) * (core_y1 - core_y0)

    unknown = sorted({component["master"] for component in layout["components"].values()
                      if component["master"] not in masters})
    if unknown:
        raise CheckError(f"no LEF given describes {', '.join(unknown[:3])}")
    used = 0.0
    fill = 0
    for component in layout["components"].values():
        if FILL.match(component["master"]):
            fill += 1
            continue
        width, height = masters[component["master"]]["size"]
        used += width * height
    percent = 100.0 * used / core
    figure = (f"{percent:.2f}% ({used:.0f} um2 of cells, taps and macros over a core of "
              f"{core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um; {fill} filler and decap cells left out)")
    report.add("slice utilization", level, figure, UTILIZATION_LIMIT,
               UTILIZATION_LOW_PCT <= percent < UTILIZATION_HIGH_PCT, def_file)


# Channels between slices
def check_channels(report, level, def_file, slice_lef):
    masters = read_lefs([slice_lef])
    if SLICE not in masters:
        raise CheckError(f"{slice_lef} does not describe {SLICE}")
    if not os.path.isfile(def_file):
        raise CheckError(f"routed DEF {def_file} is missing")
    layout = read_def(def_file)
    if layout["design"] != level:
        raise CheckError(f"{def_file} holds {layout['design']}, not {level}")
    found = sorted(name for name, component in layout["components"].items() if component["master"] == SLICE)
    if found != SLICE_INSTANCES:
        raise CheckError(f"{def_file} places {', '.join(found) or 'no slice'}, not {', '.join(SLICE_INSTANCES)}")
    unplaced = [name for name in found if not layout["components"][name]["placed"]]
    if unplaced:
        raise CheckError(f"{', '.join(unplaced)} not placed in {def_file}")
    boxes = {name: placed_box(layout["components"][name], masters) for name in found}

    # Each slice against its nearest neighbour to the east and to the north that shares some of its span
    channels = []
    for name, box in boxes.items():
        for axis, direction in ((0, "east"), (1, "north")):
            across = 1 - axis
            facing = [(other[axis] - box[axis + 2], other_name) for other_name, other in boxes.items()
                      if other_name != name and other[axis] > box[axis]
                      and min(box[across + 2], other[across + 2]) > max(box[across], other[across])]
            if facing:
                gap, other_name = min(facing)
                channels.append((name, other_name, direction, gap))
    if not channels:
        raise CheckError(f"no two slices of {def_file} face each other")
    for name, other_name, direction, gap in channels:
        orientations = ", ".join(layout["components"][one]["orientation"] for one in (name, other_name))
        overlap = ", the slices overlap" if gap < 0 else ""
        report.add(f"channel {name} to {other_name} ({direction})", level,
                   f"{gap:.3f} um ({orientations}{overlap})", CHANNEL_LIMIT, 0.0 <= gap <= MAX_CHANNEL_UM, def_file)


# IR drop, level by level and summed
def check_ir(report, outputs):
    drops = {}
    for level, folder in outputs.items():
        path = os.path.join(folder, "report.json")
        limit = f"at most {IR_DROP_PCT[level]:.0f}%"
        try:
            drops[level] = rail_drops(read_report(folder, level), path)
        except (CheckError, ValueError) as error:
            drops[level] = {rail: str(error) for rail in RAILS}
        extra = sorted(set(drops[level]) - set(RAILS))
        if extra:
            report.add("IR drop rails", level, f"rails beyond {', '.join(RAILS)}: {', '.join(extra)}",
                       limit, False, path)
        for rail in RAILS:
            drop = drops[level].get(rail, f"not reported for {rail}")
            if isinstance(drop, str):
                report.add(f"IR drop {rail}", level, drop, limit, False, path)
            else:
                report.add(f"IR drop {rail}", level, f"{drop:.3f}%", limit, drop <= IR_DROP_PCT[level], path)

    sources = ",".join(os.path.join(folder, "report.json") for folder in outputs.values())
    for rail in RAILS:
        limit = f"at most {IR_DROP_TOTAL_PCT:.0f}%"
        missing = [level for level in outputs if not isinstance(drops[level].get(rail), float)]
        if missing:
            report.add(f"IR drop {rail} summed", "both", f"no figure from {', '.join(missing)}", limit, False,
                       sources)
            continue
        total = sum(drops[level][rail] for level in outputs)
        parts = " + ".join(f"{drops[level][rail]:.3f}" for level in outputs)
        report.add(f"IR drop {rail} summed", "both", f"{total:.3f}% ({parts})", limit, total <= IR_DROP_TOTAL_PCT,
                   sources)


# Macro power in the IR analysis
def check_macro_power(report, level, folder, config):
    with open(config, "rb") as handle:
        try:
            settings = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"can't read {config} ({error})")
    added = {master: settings.get(master) for master in sorted(SRAM_MACROS)}
    unset = [master for master, value in added.items() if value is None]
    if unset:
        raise CheckError(f"{config} sets no [power] macro_mw for {', '.join(unset)}")

    path = os.path.join(folder, "report.json")
    total = read_report(folder, level).get("figures", {}).get("macro_power_mw")
    if total is None:
        raise CheckError(f"not reported: {path} has no macro_power_mw")

    macros = [name for master, name in read_instances(os.path.join(folder, "layout", "final.v"))
              if master in SRAM_MACROS]
    if not macros:
        raise CheckError(f"the netlist of {folder} holds no SRAM macro")
    lowest = None
    highest = None
    for rail in RAILS:
        script = os.path.join(folder, "ir", f"{rail}.tcl")
        power = analysed_power(script)
        absent = [name for name in macros if name not in power]
        if absent:
            raise CheckError(f"{script} gives no power to {absent[0]}")
        rail_lowest = min(power[name] for name in macros) * 1000
        rail_highest = max(power[name] for name in macros) * 1000
        lowest = rail_lowest if lowest is None else min(lowest, rail_lowest)
        highest = rail_highest if highest is None else max(highest, rail_highest)
    settings_text = ", ".join(f"{master} {value} mW" for master, value in added.items())
    figure = (f"{lowest:.2f} to {highest:.2f} mW per macro over {len(macros)} SRAM macros in the IR analysis "
              f"(ir/{{{','.join(RAILS)}}}.tcl); [power] macro_mw {settings_text}; "
              f"report macro_power_mw {total:.1f} mW in all")
    report.add("macro power", level, figure, MACRO_LIMIT, lowest >= MACRO_FLOOR_MW, f"{path},{config}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-out", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top-out", required=True, help="the top's sign-off output folder")
    parser.add_argument("--slice-config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract as the top read it")
    parser.add_argument("--platform-lef", required=True, help="folder of the kit's LEFs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = {SLICE: arguments.slice_out, TOP: arguments.top_out}
    configs = {SLICE: arguments.slice_config, TOP: arguments.top_config}
    platform_lefs = [os.path.join(arguments.platform_lef, name) for name in PLATFORM_LEFS]
    report = Report()

    # Items that fail as a whole when an input can't be read
    slice_layout = os.path.join(outputs[SLICE], "layout")
    top_layout = os.path.join(outputs[TOP], "layout")
    steps = [
        ("SLVT share", SLICE, SLVT_LIMIT, os.path.join(slice_layout, "final.v"), check_slvt, ()),
        ("SLVT share", TOP, SLVT_LIMIT, os.path.join(top_layout, "final.v"), check_slvt, ()),
        ("slice utilization", SLICE, UTILIZATION_LIMIT, os.path.join(slice_layout, "final.def"), check_utilization,
         (platform_lefs,)),
        ("channels", TOP, CHANNEL_LIMIT, os.path.join(top_layout, "final.def"), check_channels,
         (arguments.slice_lef,)),
        ("macro power", SLICE, MACRO_LIMIT, outputs[SLICE], check_macro_power, (configs[SLICE],)),
        ("macro power", TOP, MACRO_LIMIT, outputs[TOP], check_macro_power, (configs[TOP],)),
    ]
    for item, level, limit, source, check, extra in steps:
        try:
            check(report, level, source, *extra)
        except (CheckError, OSError, ValueError) as error:
            report.add(item, level, str(error), limit, False, source)
    check_ir(report, outputs)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(report.text())
    widths = [max(len(row[column]) for row in report.rows) for column in (0, 1)]
    for item, level, figure, limit, result, source in report.rows:
        print(f"{result}  {item:<{widths[0]}}  {level:<{widths[1]}}  {figure}  [limit {limit}; {source}]")
    failed = report.failed()
    print(f"{'FAIL' if failed else 'PASS'}  {failed} of {len(report.rows)} target items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

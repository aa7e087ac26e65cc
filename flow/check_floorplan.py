#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the placed DEF, the LEFs of its cells and macros, and the level's flow settings, and fails on any
miss or on any input that it can't read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Slice utilization (cells, taps and macros over the core): the specification's 53%, within 2 points
SLICE_UTILIZATION_PCT = 53.0
SLICE_UTILIZATION_BAND_PCT = 2.0
MAX_CHANNEL_UM = 12.0
MAX_BAND_UM = 8.0
# M6 wire width and the M6 pad of VIA56 (half sizes), from the platform's technology LEF
M6_WIDTH_UM = 0.032
M6_VIA_PAD_UM = (0.023, 0.016)
# Chains of each slice, passed through the top as scan_in[4 * slice + chain]
SLICE_CHAINS = 4
# Repeaters between a scan port and the chain it feeds, across the die
MAX_BUFFER_DEPTH = 64

# Cells that may stand in a channel between slices
CHANNEL_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL|FILLER|DECAP)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC|SDFL)")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270",
                    "FE": "MYR90", "FW": "MXR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "filter_slice": {"max_layer": "M6", "ram_columns": ["MY", "R0", "MY", "R0"], "rams_per_column": 4},
    "snoop_filter": {"max_layer": "M7",
                     "slices": {"slice_0": ("north", "west", "R0"), "slice_1": ("north", "east", "R0"),
                                "slice_2": ("south", "west", "MX"), "slice_3": ("south", "east", "MX")}},
}


class CheckError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path or '(not given)'} is missing")
    with open(path) as handle:
        return handle.read()


def read_config(path):
    """Plain assignments of a flow config.mk; values that make would expand are kept as written."""
    settings = {}
    for line in read_text(path, "flow settings").splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise CheckError(f"LEF macro {name} has no size or class")
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def m6_shapes(routing, scale):
    """Boxes in um of a net's M6 wires, M6 patches and M5-M6 via pads."""
    boxes = []
    half = M6_WIDTH_UM / 2
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        layer = piece.split()[0]
        x = y = None
        points = []
        for px, py, rect, word in re.findall(
                r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|RECT\s*\(([-\d\s]+)\)|(\w+)", piece):
            if px:
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                points.append((x, y))
            elif rect and layer == "M6" and x is not None:
                dx0, dy0, dx1, dy1 = (int(value) / scale for value in rect.split())
                boxes.append((x + dx0, y + dy0, x + dx1, y + dy1))
            elif word == "VIA56" and x is not None:
                boxes.append((x - M6_VIA_PAD_UM[0], y - M6_VIA_PAD_UM[1], x + M6_VIA_PAD_UM[0], y + M6_VIA_PAD_UM[1]))
        if layer == "M6":
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                boxes.append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return boxes


def read_def(path):
    text = read_text(path, "placed DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    if not units or not die or not design:
        raise CheckError(f"{path} has no UNITS, DIEAREA or DESIGN line")
    scale = float(units.group(1))
    layout = {"design": design.group(1), "die": [int(value) / scale for value in die.groups()],
              "components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set(), "m6_shapes": []}

    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"can't read component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        layout["components"][match.group(1)] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orientation": DEF_ORIENTATIONS.get(place.group(4)) if place else None}

    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if not name:
            raise CheckError(f"can't read pin: {statement[:80]}")
        pin = {"layer": None, "box": None, "use": use.group(1) if use else "SIGNAL"}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(2)), int(place.group(3))
            orientation = place.group(4)
            corners = [(x0, y0), (x1, y1)]
            if orientation == "S":
                corners = [(-x, -y) for x, y in corners]
            elif orientation == "E":
                corners = [(y, -x) for x, y in corners]
            elif orientation == "W":
                corners = [(-y, x) for x, y in corners]
            elif orientation != "N":
                raise CheckError(f"pin {name.group(1)} has orientation {orientation}, which this check can't read")
            xs = sorted(px + x for x, _ in corners)
            ys = sorted(py + y for _, y in corners)
            pin["layer"] = layer.group(1)
            pin["box"] = (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)
        layout["pins"][name.group(1)] = pin

    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"can't read net: {statement[:80]}")
        body = match.group(2)
        routing = body.find("+ ROUTED")
        connections = body if routing < 0 else body[:routing]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        layout["nets"][match.group(1)] = terminals
        if routing >= 0:
            layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body[routing:]))
            layout["m6_shapes"].extend((match.group(1), box) for box in m6_shapes(body[routing:], scale))

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for statement in blockages.group(1).split(";"):
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not rect:
                continue
            kind = re.search(r"-\s+(LAYER|PLACEMENT)\s*(\S*)", statement)
            layout["blockages"].append({
                "kind": kind.group(1),
                "layer": kind.group(2) if kind.group(1) == "LAYER" else None,
                "soft": "SOFT" in statement,
                "box": tuple(int(value) / scale for value in rect.groups())})
    return layout


class Checker:
    def __init__(self, level, settings, layout, masters):
        self.level = level
        self.settings = settings
        self.layout = layout
        self.masters = masters
        self.misses = 0
        for name, component in layout["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"component {name} is a {component['master']}, which no LEF given describes")

    def report(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
        if not passed:
            self.misses += 1

    def setting(self, name):
        if name not in self.settings or self.settings[name] == "":
            raise CheckError(f"the flow settings have no {name}")
        return self.settings[name]

    def box(self, name):
        component = self.layout["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orientation"] in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def of_class(self, kind):
        return [name for name, component in self.layout["components"].items()
                if self.masters[component["master"]]["class"] == kind]

    # Placement and utilization
    def check_placement(self):
        unplaced = [name for name, component in self.layout["components"].items() if not component["placed"]]
        self.report(not unplaced, "placement",
                    f"{len(self.layout['components'])} instances, {len(unplaced)} unplaced"
                    + (f" (first: {unplaced[0]})" if unplaced else ""))

    def check_utilization(self):
        x0, y0, x1, y1 = (float(value) for value in self.setting("CORE_AREA").split())
        core = (x1 - x0) * (y1 - y0)
        used = sum(self.masters[component["master"]]["size"][0] * self.masters[component["master"]]["size"][1]
                   for component in self.layout["components"].values()
                   if not re.match(r"^(FILLER|DECAP)", component["master"]))
        percent = 100.0 * used / core
        if self.level == "filter_slice":
            low = SLICE_UTILIZATION_PCT - SLICE_UTILIZATION_BAND_PCT
            high = SLICE_UTILIZATION_PCT + SLICE_UTILIZATION_BAND_PCT
            self.report(low <= percent <= high, "utilization",
                        f"{percent:.1f}% of the core ({used:.0f} of {core:.0f} um2), band {low:.0f} to {high:.0f}%")
        else:
            self.report(True, "utilization", f"{percent:.1f}% of the core ({used:.0f} of {core:.0f} um2), "
                        "no target at this level")

    # Keep-outs
    def check_halos(self):
        halo_x = float(self.setting("MACRO_ROWS_HALO_X"))
        halo_y = float(self.setting("MACRO_ROWS_HALO_Y"))
        if halo_x <= 0 or halo_y <= 0:
            self.report(False, "halos", f"the flow's macro halo is {halo_x} x {halo_y} um")
            return
        keep_outs = []
        for name in self.of_class("BLOCK"):
            x0, y0, x1, y1 = self.box(name)
            keep_outs.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
        intruders = []
        for name in self.of_class("CORE"):
            x0, y0, x1, y1 = self.box(name)
            for macro, (kx0, ky0, kx1, ky1) in keep_outs:
                if x0 < kx1 - 1e-6 and x1 > kx0 + 1e-6 and y0 < ky1 - 1e-6 and y1 > ky0 + 1e-6:
                    intruders.append((name, macro))
        self.report(not intruders, "halos",
                    f"{len(keep_outs)} macros with {halo_x} x {halo_y} um keep-outs, {len(intruders)} cells inside"
                    + (f" (first: {intruders[0][0]} by {intruders[0][1]})" if intruders else ""))

    # Pins
    def pin_side(self, pin):
        die_x0, die_y0, die_x1, die_y1 = self.layout["die"]
        x0, y0, x1, y1 = pin["box"]
        sides = []
        if abs(y1 - die_y1) < 1e-3:
            sides.append("north")
        if abs(y0 - die_y0) < 1e-3:
            sides.append("south")
        if abs(x1 - die_x1) < 1e-3:
            sides.append("east")
        if abs(x0 - die_x0) < 1e-3:
            sides.append("west")
        return sides[0] if len(sides) == 1 else None

    def expected_side(self, name):
        if self.level == "filter_slice":
            return "north"
        core = re.match(r"^core(\d)_", name)
        if core:
            return "north" if int(core.group(1)) < 4 else "south"
        # Chains 0 to 15 belong to the slices, four each, and sit on the slice's own edge
        scan = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        if scan and int(scan.group(2)) < 16:
            return "north" if int(scan.group(2)) < 8 else "south"
        return "east"

    def check_pins(self):
        misplaced = []
        signals = 0
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            signals += 1
            if pin["box"] is None:
                misplaced.append(f"{name} has no shape")
                continue
            side = self.pin_side(pin)
            if side != self.expected_side(name):
                misplaced.append(f"{name} on {side or 'no single edge'}, not {self.expected_side(name)}")
        if signals == 0:
            raise CheckError("the DEF has no signal pins")
        detail = f"{signals} signal pins, {len(misplaced)} off their edge"
        if self.level == "snoop_filter" and not misplaced:
            # Each core's group faces its own place: west to east by core number on both edges
            centres = {}
            for name, pin in self.layout["pins"].items():
                core = re.match(r"^core(\d)_", name)
                if core:
                    centres.setdefault(int(core.group(1)), []).append((pin["box"][0] + pin["box"][2]) / 2)
            for first, last in ((0, 4), (4, 8)):
                ranges = [(min(centres[index]), max(centres[index])) for index in range(first, last)]
                for west, east in zip(ranges, ranges[1:]):
                    if west[1] >= east[0]:
                        misplaced.append(f"core groups {first} to {last - 1} are not apart and in order west to east")
                        break
            detail = f"{signals} signal pins, {len(misplaced)} off their edge or out of order"
        self.report(not misplaced, "pin sides", detail + (f" (first: {misplaced[0]})" if misplaced else ""))

    # Orientation and channels
    def check_orientation(self):
        if self.level == "filter_slice":
            expected = LEVELS[self.level]["ram_columns"]
            columns = defaultdict(list)
            for name in self.of_class("BLOCK"):
                columns[round(self.layout["components"][name]["x"], 3)].append(name)
            found = []
            problems = []
            for x in sorted(columns):
                orientations = {self.layout["components"][name]["orientation"] for name in columns[x]}
                found.append("/".join(sorted(orientations)))
                if len(columns[x]) != LEVELS[self.level]["rams_per_column"]:
                    problems.append(f"column at x {x} holds {len(columns[x])} RAMs")
            if found != expected:
                problems.append(f"columns west to east are {' '.join(found)}, not {' '.join(expected)}")
            self.report(not problems, "macro orientation",
                        f"RAM columns {' '.join(found)}" + (f" ({problems[0]})" if problems else ""))
            return
        expected = LEVELS[self.level]["slices"]
        slices = [name for name in self.of_class("BLOCK") if self.layout["components"][name]["master"] == "filter_slice"]
        problems = []
        if sorted(slices) != sorted(expected):
            problems.append(f"slices found: {', '.join(sorted(slices)) or 'none'}")
        else:
            centres = {name: ((self.box(name)[0] + self.box(name)[2]) / 2, (self.box(name)[1] + self.box(name)[3]) / 2)
                       for name in slices}
            middle_x = sum(x for x, _ in centres.values()) / 4
            middle_y = sum(y for _, y in centres.values()) / 4
            for name, (row, column, orientation) in expected.items():
                x, y = centres[name]
                found_row = "north" if y > middle_y else "south"
                found_column = "east" if x > middle_x else "west"
                found_orientation = self.layout["components"][name]["orientation"]
                if (found_row, found_column, found_orientation) != (row, column, orientation):
                    problems.append(f"{name} is {found_row}-{found_column} {found_orientation}, "
                                    f"not {row}-{column} {orientation}")
        orientations = " ".join(f"{name} {self.layout['components'][name]['orientation']}" for name in sorted(slices))
        self.report(not problems, "macro orientation", orientations + (f" ({problems[0]})" if problems else ""))

    def check_channels(self):
        slices = {name: self.box(name) for name in self.of_class("BLOCK")
                  if self.layout["components"][name]["master"] == "filter_slice"}
        if sorted(slices) != ["slice_0", "slice_1", "slice_2", "slice_3"]:
            raise CheckError("can't measure channels without slice_0 to slice_3")
        widths = {
            "slice_0|slice_1": slices["slice_1"][0] - slices["slice_0"][2],
            "slice_2|slice_3": slices["slice_3"][0] - slices["slice_2"][2],
            "slice_0/slice_2": slices["slice_0"][1] - slices["slice_2"][3],
            "slice_1/slice_3": slices["slice_1"][1] - slices["slice_3"][3],
        }
        too_wide = [pair for pair, width in widths.items() if not 0 < width <= MAX_CHANNEL_UM]
        self.report(not too_wide, "channel widths",
                    ", ".join(f"{pair} {width:.2f} um" for pair, width in widths.items())
                    + f", limit {MAX_CHANNEL_UM:.0f} um")

        # Plain channels: the rectangles between the slices hold only buffers, inverters and taps
        west_x1 = max(slices["slice_0"][2], slices["slice_2"][2])
        east_x0 = min(slices["slice_1"][0], slices["slice_3"][0])
        south_y1 = max(slices["slice_2"][3], slices["slice_3"][3])
        north_y0 = min(slices["slice_0"][1], slices["slice_1"][1])
        array = (min(box[0] for box in slices.values()), min(box[1] for box in slices.values()),
                 max(box[2] for box in slices.values()), max(box[3] for box in slices.values()))
        channels = [(west_x1, array[1], east_x0, array[3]), (array[0], south_y1, array[2], north_y0)]
        logic = []
        for name in self.of_class("CORE"):
            x0, y0, x1, y1 = self.box(name)
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(cx0 < centre_x < cx1 and cy0 < centre_y < cy1 for cx0, cy0, cx1, cy1 in channels):
                if not CHANNEL_CELLS.match(self.layout["components"][name]["master"]):
                    logic.append(name)
        self.report(not logic, "plain channels",
                    f"{len(logic)} logic cells between the slices"
                    + (f" (first: {logic[0]}, a {self.layout['components'][logic[0]]['master']})" if logic else ""))

    # Routing layers
    def check_layers(self):
        expected = LEVELS[self.level]["max_layer"]
        top = self.setting("MAX_ROUTING_LAYER")
        problems = []
        if top != expected:
            problems.append(f"MAX_ROUTING_LAYER is {top}, not {expected}")
        limit = LAYER_ORDER.index(expected)
        for name, pin in self.layout["pins"].items():
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit:
                problems.append(f"pin {name} is on {pin['layer']}")
        above = sorted(layer for layer in self.layout["wire_layers"]
                       if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
        if above:
            problems.append(f"signal wires on {', '.join(above)}")
        detail = f"signals up to {top}"
        if self.level == "filter_slice":
            bands = [blockage for blockage in self.layout["blockages"] if blockage["layer"] == "M6"]
            supply = {pin["layer"] for pin in self.layout["pins"].values() if pin["use"] in ("POWER", "GROUND")}
            die_height = self.layout["die"][3] - self.layout["die"][1]
            reserved = sum(box[3] - box[1] for box in (band["box"] for band in bands))
            if not bands:
                problems.append("no M6 band is kept free for the top")
            wide = [band for band in bands if band["box"][3] - band["box"][1] > MAX_BAND_UM + 1e-6]
            if wide:
                problems.append(f"an M6 band is {wide[0]['box'][3] - wide[0]['box'][1]:.2f} um tall")
            if supply != {"M6"}:
                problems.append(f"supply pins on {', '.join(sorted(supply)) or 'nothing'}, not M6")
            intruders = [(net, shape) for net, shape in self.layout["m6_shapes"]
                         if any(shape[1] < band["box"][3] and shape[3] > band["box"][1]
                                and shape[0] < band["box"][2] and shape[2] > band["box"][0] for band in bands)]
            if intruders:
                net, shape = intruders[0]
                problems.append(f"{len(intruders)} M6 signal shapes in the bands, first of {net} at "
                                f"({shape[0]:.3f}, {shape[1]:.3f})")
            detail += f", {len(self.layout['m6_shapes'])} M6 signal shapes, none in a band" if not intruders else ""
            detail += (f", {len(bands)} M6 bands kept for the top ({100 * reserved / die_height:.0f}% of the height),"
                       f" supply pins on {', '.join(sorted(supply))}")
        self.report(not problems, "routing layers", detail + (f" ({problems[0]})" if problems else ""))

    # Scan
    def check_scan(self):
        components = self.layout["components"]
        pin_nets = {}
        loads = defaultdict(list)
        drivers = {}
        instance_nets = defaultdict(dict)
        for net, terminals in self.layout["nets"].items():
            for owner, pin in terminals:
                if owner == "PIN":
                    pin_nets[pin] = net
                    continue
                if owner not in components:
                    raise CheckError(f"net {net} names {owner}, which is not a component")
                direction = self.masters[components[owner]["master"]]["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{components[owner]['master']} has no pin {pin} ({owner} on net {net})")
                instance_nets[owner][pin] = net
                if direction == "OUTPUT":
                    drivers[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))

        def upstream(net, port):
            """Whether a net is driven from a port, through buffers and inverters."""
            for _ in range(MAX_BUFFER_DEPTH):
                if pin_nets.get(port) == net:
                    return True
                driver = drivers.get(net)
                if not driver or not BUFFER_CELLS.match(components[driver[0]]["master"]):
                    return False
                net = instance_nets[driver[0]].get("A")
            return False

        def next_link(net, depth=0):
            """The next scan input, slice scan pin or scan output port that a net reaches through buffers
            and the scan-enable gate."""
            found = []
            for owner, pin in loads.get(net, []):
                master = components[owner]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner))
                elif master == "filter_slice" and pin.startswith("scan_in"):
                    found.append(("slice", owner, pin))
                elif BUFFER_CELLS.match(master) and depth < MAX_BUFFER_DEPTH and "Y" in instance_nets[owner]:
                    found.extend(next_link(instance_nets[owner]["Y"], depth + 1))
                elif (master.startswith("AND2") and pin == "A" and "Y" in instance_nets[owner]
                      and upstream(instance_nets[owner].get("B"), "scan_en")):
                    # the gate that holds a scan output low outside shift
                    found.extend(next_link(instance_nets[owner]["Y"], depth + 1))
            for port, port_net in pin_nets.items():
                if port_net == net and port.startswith("scan_out"):
                    found.append(("port", port))
            return found

        flops = [name for name, component in components.items() if SCAN_FLOP.match(component["master"])]
        plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
        problems = []
        if plain:
            problems.append(f"{len(plain)} flops without scan, first {plain[0]} ({components[plain[0]]['master']})")
        unenabled = [name for name in flops if not upstream(instance_nets[name].get("SE"), "scan_en")]
        if unenabled:
            problems.append(f"{len(unenabled)} scan flops whose SE is not scan_en, first {unenabled[0]}")

        if self.level == "filter_slice":
            own_chains = list(range(int(self.setting("SLICE_SCAN_CHAINS"))))
            domains = {chain: "clk" for chain in own_chains}
            through = []
        else:
            core = [int(chain) for chain in self.setting("TOP_CORE_SCAN_CHAINS").split()]
            fabric = [int(chain) for chain in self.setting("TOP_FABRIC_SCAN_CHAINS").split()]
            own_chains = core + fabric
            domains = {**{chain: "clk" for chain in core}, **{chain: "fabric_clk" for chain in fabric}}
            through = list(range(min(own_chains)))
        ports = sorted(int(match.group(1)) for match in
                       (re.match(r"^scan_in\[(\d+)\]$", name) for name in self.layout["pins"]) if match)
        if ports != sorted(own_chains + through):
            problems.append(f"scan_in ports {ports} against chains {sorted(own_chains + through)}")

        seen = {}
        lengths = {}
        for chain in own_chains + through:
            net = pin_nets.get(f"scan_in[{chain}]")
            length = 0
            ending = None
            last_flop = None
            while net is not None and ending is None:
                links = next_link(net)
                if len(links) != 1:
                    ending = f"{len(links)} ways on after {length} flops"
                    break
                link = links[0]
                if link[0] == "port":
                    ending = link[1]
                elif link[0] == "slice":
                    slice_chain = re.match(r"scan_in\[(\d+)\]", link[2]).group(1)
                    expected = (f"slice_{chain // SLICE_CHAINS}", str(chain % SLICE_CHAINS))
                    if (link[1], slice_chain) != expected:
                        problems.append(f"scan_in[{chain}] reaches {link[1]} chain {slice_chain}, "
                                        f"not {expected[0]} chain {expected[1]}")
                    net = instance_nets[link[1]].get(f"scan_out[{slice_chain}]")
                    lengths.setdefault(chain, link[1] + f" chain {slice_chain}")
                else:
                    flop = link[1]
                    if flop in seen:
                        ending = f"{flop} again, already in chain {seen[flop]}"
                        break
                    seen[flop] = chain
                    last_flop = flop
                    length += 1
                    net = instance_nets[flop].get("QN")
                    if chain in domains and not upstream(instance_nets[flop].get("CLK"), domains[chain]):
                        problems.append(f"chain {chain} holds {flop}, which is not clocked by {domains[chain]}")
            if last_flop is not None and "first_stage" in last_flop:
                problems.append(f"chain {chain} ends on a synchronizer's first stage, {last_flop}")
            if ending != f"scan_out[{chain}]":
                problems.append(f"chain {chain} from scan_in[{chain}] ends at {ending or 'an open net'}")
            if chain in own_chains:
                lengths[chain] = length
                if length == 0:
                    problems.append(f"chain {chain} holds no flop")
            elif chain not in lengths:
                problems.append(f"chain {chain} does not pass through a slice")
        missing = [name for name in flops if name not in seen]
        if missing:
            problems.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
        counts = ", ".join(f"{chain}: {lengths.get(chain)}" for chain in own_chains)
        detail = f"{len(own_chains)} chains of the level's own flops ({counts})"
        if through:
            detail += f", {len(through)} passed through the slices"
        self.report(not problems, "scan chains", detail + (f" ({problems[0]})" if problems else ""))
        for problem in problems[1:5]:
            print(f"      {problem}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block beyond the platform's")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs.append(os.path.join(lef_dir, "fakeregfile_64x64.lef"))
        masters = read_lefs(lefs + arguments.lef)
        settings = read_config(arguments.config)
        layout = read_def(arguments.def_file)
        if layout["design"] != arguments.level:
            raise CheckError(f"{arguments.def_file} holds {layout['design']}, not {arguments.level}")

        checker = Checker(arguments.level, settings, layout, masters)
        checker.check_placement()
        checker.check_utilization()
        checker.check_halos()
        checker.check_pins()
        checker.check_orientation()
        if arguments.level == "snoop_filter":
            checker.check_channels()
        checker.check_layers()
        checker.check_scan()
    except CheckError as error:
        print(f"FAIL  {arguments.level}: {error}")
        return 1

    if checker.misses:
        print(f"FAIL  {arguments.level}: {checker.misses} floorplan or scan targets missed")
        return 1
    print(f"PASS  {arguments.level}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Place each of the top's DRC markers of one rule on the macros that a slice holds.

The snoop queue and tag RAMs have no layout, so their M4 supply rails exist only as LEF pins. The top's
DRC masks markers on the pins of the top's own RAMs but not on those of the RAMs inside a slice, where
the slice's own sign-off masks them. This check reads the top's marker list and passes only if every
marker of the rule lies on an M4 pin of a RAM inside a slice.
"""

import argparse
import re
import sys

ORIENTATIONS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}


def components(def_path, master):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    return [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in re.findall(pattern, text, re.M)]


def macro(lef_path, name, layer):
    with open(lef_path) as handle:
        text = handle.read()
    body = text[text.index(f"MACRO {name}"):text.index(f"END {name}")]
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    rects = []
    for pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        current = None
        for line in pin[1].splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", line)
            if found and current == layer:
                rects.append(tuple(map(float, found.groups())))
    return width, height, rects


def place(rect, x0, y0, orient, width, height):
    sx, sy = ORIENTATIONS[orient]
    xs = [x if sx > 0 else width - x for x in (rect[0], rect[2])]
    ys = [y if sy > 0 else height - y for y in (rect[1], rect[3])]
    return (x0 + min(xs), y0 + min(ys), x0 + max(xs), y0 + max(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="the top's drc/violations.txt")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    slice_width, slice_height, _ = macro(args.slice_lef, "filter_slice", args.layer)
    ram_width, ram_height, ram_pins = macro(args.ram_lef, "fakeregfile_64x64", args.layer)
    slices = components(args.top_def, "filter_slice")
    rams = components(args.slice_def, "fakeregfile_64x64")
    if not slices or not rams or not ram_pins:
        sys.exit(f"FAIL  found {len(slices)} slices, {len(rams)} RAMs in a slice and {len(ram_pins)} RAM pins")

    pins = []
    for _, sx, sy, sorient in slices:
        for _, rx, ry, rorient in rams:
            for rect in ram_pins:
                inside = place(rect, rx, ry, rorient, ram_width, ram_height)
                pins.append(place(inside, sx, sy, sorient, slice_width, slice_height))

    markers = []
    with open(args.violations) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != args.rule:
                continue
            if len(fields) != 5:
                sys.exit(f"FAIL  unparsed marker line: {line.strip()}")
            markers.append(tuple(map(float, fields[1:])))
    if not markers:
        sys.exit(f"FAIL  no marker of {args.rule} in {args.violations}")

    tolerance = 0.001
    outside = [box for box in markers if not any(
        pin[0] - tolerance <= box[0] and box[2] <= pin[2] + tolerance and
        pin[1] - tolerance <= box[1] and box[3] <= pin[3] + tolerance for pin in pins)]
    for box in outside[:10]:
        print(f"      off every nested RAM pin: {box}")
    if outside:
        sys.exit(f"FAIL  {len(outside)} of {len(markers)} {args.rule} markers lie off the nested RAMs' {args.layer} pins")
    print(f"PASS  all {len(markers)} {args.rule} markers lie on {args.layer} pins of the {len(rams)} RAMs in each of "
          f"{len(slices)} slices")


if __name__ == "__main__":
    main()

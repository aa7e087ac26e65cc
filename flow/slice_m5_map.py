#!/usr/bin/env python3
"""M5 use of the slice's global route per GCell, from the route guides, with the RAMs outlined."""

import argparse
import re
import sys

import numpy

try:
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    from matplotlib.colors import TwoSlopeNorm
    from matplotlib.patches import Rectangle
except ImportError:
    pyplot = None

LAYER = "M5"
# GCells summed in each direction for the change panel, whose single GCells are too noisy to read
BLOCK = 4


class MapError(Exception):
    pass


def read_geometry(path):
    geometry = {"rams": [], "straps": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MapError(f"can't read {path} ({error})")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "dbu":
                geometry[key] = int(values[0])
            elif key in ("core", "die"):
                geometry[key] = [int(value) for value in values]
            elif key in ("gcell_x", "gcell_y", "tracks_x"):
                geometry[key] = numpy.array([int(value) for value in values])
            elif key == "ram":
                geometry["rams"].append([int(value) for value in values[1:5]])
            elif key == "strap":
                geometry["straps"].append([int(value) for value in values[1:5]])
            else:
                raise ValueError(key)
        except (ValueError, IndexError):
            raise MapError(f"can't read line {number} of {path}")
    for key in ("dbu", "die", "gcell_x", "gcell_y", "tracks_x"):
        if key not in geometry:
            raise MapError(f"{path} gives no {key}")
    if not geometry["rams"]:
        raise MapError(f"{path} names no RAM")
    if not geometry["straps"]:
        raise MapError(f"{path} holds no {LAYER} strap")
    return geometry


def gcell_edges(geometry):
    """Column and row edges of the GCells, the die's far edge closing the last ones."""
    die = geometry["die"]
    columns = numpy.append(geometry["gcell_x"], die[2])
    rows = numpy.append(geometry["gcell_y"], die[3])
    return columns, rows


def read_usage(path, columns, rows):
    """Nets whose M5 guide covers each GCell."""
    usage = numpy.zeros((len(rows) - 1, len(columns) - 1), dtype=numpy.int32)
    try:
        text = open(path).read()
    except OSError as error:
        raise MapError(f"can't read {path} ({error})")
    nets = re.findall(r"^(\S+)\s*\n\(\n(.*?)^\)", text, re.M | re.S)
    if not nets:
        raise MapError(f"{path} holds no guides")
    for _, body in nets:
        covered = numpy.zeros(usage.shape, dtype=bool)
        for line in body.splitlines():
            words = line.split()
            if len(words) != 5:
                raise MapError(f"can't read guide line {line!r} of {path}")
            if words[4] != LAYER:
                continue
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            first_column = numpy.searchsorted(columns, x0, side="right") - 1
            last_column = numpy.searchsorted(columns, x1, side="left") - 1
            first_row = numpy.searchsorted(rows, y0, side="right") - 1
            last_row = numpy.searchsorted(rows, y1, side="left") - 1
            covered[first_row:last_row + 1, first_column:last_column + 1] = True
        usage += covered
    return usage


def free_tracks(geometry, columns, rows):
    """M5 tracks of each GCell whose centre line lies neither in a strap nor within half a pitch of one."""
    tracks = geometry["tracks_x"]
    pitch = int(numpy.median(numpy.diff(tracks)))
    capacity = numpy.zeros((len(rows) - 1, len(columns) - 1), dtype=numpy.int32)
    column_of_track = numpy.searchsorted(columns, tracks, side="right") - 1
    for row in range(len(rows) - 1):
        blocked = numpy.zeros(len(tracks), dtype=bool)
        for x0, y0, x1, y1 in geometry["straps"]:
            if y1 <= rows[row] or y0 >= rows[row + 1]:
                continue
            blocked |= (tracks > x0 - pitch // 2) & (tracks < x1 + pitch // 2)
        open_columns = column_of_track[~blocked]
        open_columns = open_columns[(open_columns >= 0) & (open_columns < len(columns) - 1)]
        capacity[row] = numpy.bincount(open_columns, minlength=len(columns) - 1)
    return capacity


def ram_mask(geometry, columns, rows):
    mask = numpy.zeros((len(rows) - 1, len(columns) - 1), dtype=bool)
    centres_x = (columns[:-1] + columns[1:]) / 2
    centres_y = (rows[:-1] + rows[1:]) / 2
    for x0, y0, x1, y1 in geometry["rams"]:
        mask |= numpy.outer((centres_y > y0) & (centres_y < y1), (centres_x > x0) & (centres_x < x1))
    return mask


def summary(name, geometry, columns, rows, usage, capacity):
    """Nets, free tracks and full GCells over the RAMs and elsewhere."""
    mask = ram_mask(geometry, columns, rows)
    lines = []
    for label, region in (("over the RAMs", mask), ("elsewhere", ~mask)):
        used = int(usage[region].sum())
        free = int(capacity[region].sum())
        full = int((usage[region] >= numpy.maximum(capacity[region], 1)).sum())
        lines.append(f"{name} {label}: {used} net-GCells on {LAYER}, {free} free track-GCells "
                     f"({100 * used / free:.1f}%), {full} of {int(region.sum())} GCells full")
    return lines


def outline_rams(axes, geometry, scale, colour="white"):
    for x0, y0, x1, y1 in geometry["rams"]:
        axes.add_patch(Rectangle((x0 / scale, y0 / scale), (x1 - x0) / scale, (y1 - y0) / scale,
                                 fill=False, edgecolor=colour, linewidth=0.9))


def blocks(values, size):
    """Sums over size x size GCells, the last partial block dropped."""
    height, width = (dimension // size * size for dimension in values.shape)
    trimmed = values[:height, :width]
    return trimmed.reshape(height // size, size, width // size, size).sum(axis=(1, 3)), height, width


def draw(path, runs, lines, source):
    scale = runs[0][1]["dbu"]
    die = runs[0][1]["die"]
    extent = [die[0] / scale, die[2] / scale, die[1] / scale, die[3] / scale]
    figure, panels = pyplot.subplots(1, 3, figsize=(17, 6.8), constrained_layout=True)

    # Load: nets over free tracks
    load_image = None
    closed = False
    for axes, (name, geometry, columns, rows, usage, capacity) in zip(panels, runs):
        load = numpy.where(capacity > 0, 100 * usage / numpy.maximum(capacity, 1), numpy.nan)
        closed |= bool((capacity == 0).any())
        load_image = axes.imshow(load, origin="lower", extent=extent, cmap="viridis", vmin=0, vmax=100,
                                 interpolation="nearest")
        outline_rams(axes, geometry, scale)
        axes.set_title(f"{name}: {LAYER} nets per free track", fontsize=13)
    bar = figure.colorbar(load_image, ax=panels[:2], shrink=0.9, extend="max", pad=0.01)
    bar.set_label(f"nets with an {LAYER} guide per free {LAYER} track in the GCell (%)", fontsize=11)

    # Change in nets, by blocks of GCells, with the straps that only the second run has
    change, height, width = blocks(runs[1][4] - runs[0][4], BLOCK)
    columns, rows = runs[1][2], runs[1][3]
    block_extent = [columns[0] / scale, columns[width] / scale, rows[0] / scale, rows[height] / scale]
    limit = max(1, int(numpy.abs(change).max()))
    change_image = panels[2].imshow(change, origin="lower", extent=block_extent, cmap="RdBu_r",
                                    norm=TwoSlopeNorm(0, -limit, limit), interpolation="nearest")
    outline_rams(panels[2], runs[1][1], scale, colour="black")
    base_straps = {tuple(strap) for strap in runs[0][1]["straps"]}
    new_straps = [strap for strap in runs[1][1]["straps"] if tuple(strap) not in base_straps]
    for x0, y0, x1, y1 in new_straps:
        panels[2].add_patch(Rectangle((x0 / scale, y0 / scale), max(x1 - x0, scale // 5) / scale, (y1 - y0) / scale,
                                      color="darkgreen", linewidth=0))
    panels[2].add_patch(Rectangle((0, 0), 0, 0, color="darkgreen", label=f"{LAYER} straps of {runs[1][0]} only "
                                  f"({len(new_straps)})"))
    panels[2].legend(loc="upper center", bbox_to_anchor=(0.5, -0.1), fontsize=10, frameon=False)
    panels[2].set_title(f"{runs[1][0]} less {runs[0][0]}: {LAYER} nets, {BLOCK} x {BLOCK} GCells", fontsize=12)
    bar = figure.colorbar(change_image, ax=panels[2], shrink=0.9, pad=0.01)
    bar.set_label(f"change in nets with an {LAYER} guide", fontsize=11)

    for axes in panels:
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.set_facecolor("lightgrey")
    title = f"filter_slice after global route: {LAYER} use, RAMs outlined"
    if closed:
        title += f", grey where no {LAYER} track is free"
    figure.suptitle(title, fontsize=15)
    figure.text(0.01, 0.005, "\n".join(lines + [source]), fontsize=9.5, family="monospace",
                va="bottom", ha="left")
    figure.get_layout_engine().set(rect=(0, 0.14, 1, 0.86))
    figure.savefig(path, dpi=90, metadata={"Software": "flow/slice_m5_map.py", "Comment": source})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=GEOMETRY,GUIDES",
                        help="a run's geometry listing and route guides; the first is the base of the change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if pyplot is None:
        print("m5_map: matplotlib is not installed (pip install matplotlib)", file=sys.stderr)
        return 1
    try:
        runs = []
        for entry in arguments.run:
            name, _, files = entry.partition("=")
            geometry_path, _, guide_path = files.partition(",")
            if not name or not geometry_path or not guide_path:
                raise MapError(f"--run {entry}: NAME=GEOMETRY,GUIDES expected")
            geometry = read_geometry(geometry_path)
            columns, rows = gcell_edges(geometry)
            usage = read_usage(guide_path, columns, rows)
            capacity = free_tracks(geometry, columns, rows)
            runs.append((name, geometry, columns, rows, usage, capacity))
        if len(runs) != 2:
            raise MapError("two runs are drawn, the base first")
        if runs[0][4].shape != runs[1][4].shape:
            raise MapError("the two runs have different GCell grids")
    except MapError as error:
        print(f"m5_map: {error}", file=sys.stderr)
        return 1

    lines = []
    for run in runs:
        lines += summary(*run)
    print("\n".join(lines))
    source = (f"Generated by make slice-m5-map (flow/slice_m5_map.py) from the route guides and 5_1_grt "
              f"databases of runs {runs[0][0]} and {runs[1][0]}")
    draw(arguments.out, runs, lines, source)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

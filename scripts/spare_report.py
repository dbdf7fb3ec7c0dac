#!/usr/bin/env python3
"""Spare cells of a routed level: count and area by type, utilization with and without them, and how far each logic cell lies from the nearest spare of each type."""

import argparse
import re
import sys

import numpy

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
DRIVE = re.compile(r"x\d+(p\d+)?f?$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not rows:
        sys.exit(f"{path}: no COMPONENTS section or no rows")
    cells = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        cells.append((name, master, int(x) / units, int(y) / units))
    return cells, rows, units


def function(master):
    base = THRESHOLD.sub("", master)
    return DRIVE.sub("", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core outline in um, for utilization")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells, _, _ = read_def(args.def_path)
    spares, logic, other_area = [], [], 0.0
    for name, master, x, y in cells:
        if master not in sizes:
            sys.exit(f"{args.def_path}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if FILL.match(master):
            if master.startswith("TAPCELL"):
                other_area += width * height
            continue
        if name.startswith(args.prefix):
            spares.append((name, master, x + width / 2, y + height / 2, width * height))
        elif THRESHOLD.search(master):
            logic.append((name, master, x + width / 2, y + height / 2, width * height))
        else:
            other_area += width * height
    if not spares:
        sys.exit(f"{args.def_path}: no cell named {args.prefix}*")

    print(f"{args.level}: spare cells of {args.def_path}")
    print(f"{len(spares)} spare cells with their tie cells, {len(logic)} other standard cells "
          f"({100.0 * len(spares) / len(logic):.2f}% of them, fill and taps left out)")
    print()
    print(f"{'type':10s} {'cells':>6s} {'area um2':>9s} {'median um':>10s} {'90% um':>8s} {'max um':>8s}  thresholds")
    logic_xy = numpy.array([(x, y) for _, _, x, y, _ in logic])
    types = {}
    for name, master, x, y, area in spares:
        types.setdefault(function(master), []).append((master, x, y, area))
    spare_area = 0.0
    for kind in sorted(types):
        entries = types[kind]
        area = sum(entry[3] for entry in entries)
        spare_area += area
        points = numpy.array([(x, y) for _, x, y, _ in entries])
        nearest = numpy.full(len(logic_xy), numpy.inf)
        for start in range(0, len(points), 64):
            block = points[start:start + 64]
            distance = numpy.abs(logic_xy[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        thresholds = sorted({THRESHOLD.search(master).group(1) for master, _, _, _ in entries})
        print(f"{kind:10s} {len(entries):6d} {area:9.2f} {numpy.median(nearest):10.1f} "
              f"{numpy.percentile(nearest, 90):8.1f} {nearest.max():8.1f}  {','.join(thresholds)}")
    print()
    logic_area = sum(entry[4] for entry in logic)
    print(f"spare area {spare_area:.2f} um2, {100.0 * spare_area / logic_area:.2f}% of the other standard cells' {logic_area:.2f} um2")
    print("distance: Manhattan, from the centre of each other standard cell to the centre of the nearest spare of the type")
    if args.core:
        x0, y0, x1, y1 = args.core
        core = (x1 - x0) * (y1 - y0)
        without = logic_area + other_area
        print(f"utilization {100.0 * (without + spare_area) / core:.2f}% with the spares, "
              f"{100.0 * without / core:.2f}% without (standard cells, taps and macros over {core:.1f} um2 of core)")


if __name__ == "__main__":
    main()

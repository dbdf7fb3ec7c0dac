#!/usr/bin/env python3
"""Picture of a netlist patch's region, drawn from the merged GDS with the new cells marked."""

import argparse
import csv
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

METALS = [("M1", 19, "#d0d0d0"), ("M4", 40, "#e8d8b8")]
MARK_LAYER = (1002, 0)
MARGIN_UM = 4.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cells", required=True, help="the patch's cells: name, master, x and y in um")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs for the new cells' sizes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=360)
    parser.add_argument("--mark-halo", type=float, default=0.0,
                        help="um drawn round each marked cell, so that single cells show on a whole level")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    with open(args.cells) as handle:
        cells = [row for row in csv.reader(handle, delimiter="\t") if row]
    if not cells:
        raise SystemExit(f"no cells in {args.cells}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    unit = layout.dbu
    boxes = []
    for name, master, x, y in cells:
        if master not in sizes:
            raise SystemExit(f"no size for {master} of {name}")
        width, height = sizes[master]
        box = db.DBox(float(x), float(y), float(x) + width, float(y) + height)
        boxes.append(box)
        top.shapes(mark).insert(box.enlarged(args.mark_halo, args.mark_halo).to_itype(unit))

    region = boxes[0]
    for box in boxes[1:]:
        region = region + box
    region = region.enlarged(MARGIN_UM, MARGIN_UM)

    # The view reads a copy with the marks, in a scratch folder
    scratch = tempfile.mkdtemp()
    marked = os.path.join(scratch, "marked.gds")
    layout.write(marked)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(marked, True)
    view.clear_layers()
    for name, number, color in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 5
        node.name = name
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@1"
    node.fill_color = 0xd62728
    node.frame_color = 0xd62728
    node.dither_pattern = 0
    node.name = "patch"
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(region)
    height = int(args.width * region.height() / region.width())
    view.save_image(args.png, args.width, max(height, 200))
    os.remove(marked)
    os.rmdir(scratch)
    print(f"{len(cells)} cells marked in {region.width():.1f} x {region.height():.1f} um, {args.png}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of a level drawn from its merged GDS."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layers drawn, lowest first: M1 shows the rows of cells, M4 the
# partitions' wiring and M7 the top's own. At a few hundred pixels every
# other layer fills the die, and M8 and M9 hold only the supply mesh.
METALS = [("M1", 19, "#bdbdbd"), ("M4", 40, "#e3c48d"), ("M7", 70, "#a9c8ea")]
MACRO_LAYER = (1000, 0)
PARTITION_LAYER = (1001, 0)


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
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that give the SRAM macros' and partitions' sizes")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600, help="largest width in pixels")
    parser.add_argument("--height", type=int, default=400, help="largest height in pixels")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    sizes = lef_sizes(args.lef)

    # Outlines of the SRAMs and partitions
    # The SRAMs have no layout of their own, so their outlines are drawn
    # from the placement and the LEF size.
    macro_layer = layout.layer(*MACRO_LAYER)
    partition_layer = layout.layer(*PARTITION_LAYER)
    counts = {"macro": 0, "partition": 0}
    search = top.begin_instances_rec()
    while not search.at_end():
        cell = layout.cell(search.inst_cell().cell_index())
        name = cell.name
        kind = "partition" if name in args.partitions else "macro" if name.startswith("fakeram") else None
        if kind:
            if name not in sizes:
                raise SystemExit(f"no LEF size for {name}")
            width, height = sizes[name]
            outline = db.DBox(0, 0, width, height).transformed(search.trans().to_itrans(layout.dbu) * search.inst_dtrans())
            top.shapes(partition_layer if kind == "partition" else macro_layer).insert(
                db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
                          db.DPoint(outline.left, outline.top), outline.p1], 0.6))
            counts[kind] += 1
        search.next()
    if args.partitions and counts["partition"] == 0:
        raise SystemExit(f"none of {' '.join(args.partitions)} is placed in {top.name}")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-font", "0")
    view.clear_layers()
    for name, number, colour in METALS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    for (number, datatype), colour in ((MACRO_LAYER, 0xd00000), (PARTITION_LAYER, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    box = top.dbbox()
    scale = min(args.width / box.width(), args.height / box.height())
    width, height = int(round(scale * box.width())), int(round(scale * box.height()))
    view.zoom_box(box)
    view.save_image(args.png, width, height)
    print(f"{args.png}: {top.name}, {box.width():.1f} x {box.height():.1f} um, {width} x {height} pixels, "
          f"{counts['macro']} SRAM outlines, {counts['partition']} partition outlines")


if __name__ == "__main__":
    main()

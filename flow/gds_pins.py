#!/usr/bin/env python3
"""Copy pin shapes that have no drawn metal under them to the drawn datatype."""

import sys

import klayout.db as db

# ASAP7 metals M1 to M9, with pins on datatype 251 and drawn metal on 0
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
DRAWN, PIN = 0, 251


def main(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    copied = 0
    for metal in METALS:
        pin_layer = layout.find_layer(metal, PIN)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(metal, DRAWN)
        pins = db.Region(top.begin_shapes_rec(pin_layer))
        if pins.is_empty():
            continue
        drawn = db.Region(top.begin_shapes_rec_touching(drawn_layer, pins.bbox()))
        bare = pins - drawn
        if not bare.is_empty():
            top.shapes(drawn_layer).insert(bare)
            copied += bare.count()
        print(f"{metal}/{PIN}: {pins.count()} pin shapes, {bare.count()} without drawn metal")
    if copied:
        layout.write(path)
    print(f"{path}: {copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main(sys.argv[1])

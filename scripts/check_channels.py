#!/usr/bin/env python3
"""Channel widths between the partition blocks placed at the top.

Each block is paired with its nearest neighbour to the east and to the north
whose side faces it. A channel must be open and at most 12 um wide. The
partitions' utilization comes from the floorplan check. Seen to fail on
tests/cases/channels/overlap.def, where two lanes overlap.
"""

import argparse
import sys

from check_floorplan import footprint, read_def, read_lef_sizes

MAX_CHANNEL_UM = 12.0
PARTITIONS = ("sge_ingress", "sge_lane")


def channels(blocks):
    """(first, second, axis, width) for each block and its nearest facing neighbour."""
    found = []
    for name, box in blocks.items():
        for axis in ("x", "y"):
            low, high, other_low, other_high = (0, 2, 1, 3) if axis == "x" else (1, 3, 0, 2)
            facing = [(other[low] - box[high], other_name) for other_name, other in blocks.items()
                      if other_name != name and other[low] >= box[low] + 1e-3
                      and min(box[other_high], other[other_high]) - max(box[other_low], other[other_low]) > 1e-3]
            if facing:
                width, neighbour = min(facing)
                found.append((name, neighbour, "east" if axis == "x" else "north", width))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
    except OSError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    blocks = {component["name"]: footprint(component, sizes) for component in design["components"]
              if component["master"] in PARTITIONS}
    passed = failed = 0
    if len(blocks) < 2:
        print(f"FAIL {len(blocks)} partition blocks in {args.def_file}")
        print("0 passed, 1 failed")
        return 1
    print(f"Partition blocks of {args.def_file}")
    print(f"{'block':<10} {'neighbour':<10} {'side':<6} {'channel um':>10}")
    for first, second, side, width in channels(blocks):
        print(f"{first:<10} {second:<10} {side:<6} {width:>10.3f}")
        good = 0 < width <= MAX_CHANNEL_UM
        print(f"{'PASS' if good else 'FAIL'} {first} to {second}: {width:.3f} um, "
              f"wanted over 0 and at most {MAX_CHANNEL_UM:.0f}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placement and cell changes of a timing ECO, against the routed database it started from.

Each instance of the start must still be in the ECO database, at most 5 um
from where it was (placement origin). New instances must be buffers, and at
most 2% of the start's instances, fill and taps not counted. Filler and decap
cells are refilled by every round, so they are left out on both sides. Seen
to fail in tests/test_checks_eco.py, on crafted DEFs with a cell moved by
5.1 um, a removed cell, an added inverter, and one buffer too many.
"""

import argparse
import math
import re
import sys

MAX_MOVE_UM = 5.0
MAX_ADDED_PCT = 2.0
FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DefError(Exception):
    pass


def read_components(path):
    """{name: (master, x_um, y_um)} of a DEF's COMPONENTS section, fill left out."""
    units = None
    declared = None
    entries = []
    text = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            text.append(line)
        else:
            raise DefError("no complete COMPONENTS section")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    for item in "".join(text).split(";"):
        item = item.strip()
        if item:
            entries.append(item)
    if len(entries) != declared:
        raise DefError(f"{len(entries)} components read, {declared} declared")

    components = {}
    for item in entries:
        match = ENTRY.match(item)
        if not match:
            raise DefError(f"unread component '{item[:80]}'")
        name, master, rest = match.groups()
        if name in components:
            raise DefError(f"component {name} twice")
        if FILL.match(master):
            continue
        location = LOCATION.search(rest)
        if not location:
            raise DefError(f"component {name} ({master}) is not placed")
        components[name] = (master, int(location.group(2)) / units, int(location.group(3)) / units)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=START_DEF,ECO_DEF")
    args = parser.parse_args()
    passed = failed = 0

    def check(good, text):
        nonlocal passed, failed
        print(("PASS " if good else "FAIL ") + text)
        passed += good
        failed += not good

    for item in args.layouts:
        level, paths = item.split("=", 1)
        start_def, eco_def = paths.split(",")
        try:
            start = read_components(start_def)
            eco = read_components(eco_def)
        except (OSError, DefError) as error:
            check(False, f"{level}: {error}")
            continue

        counted = sum(1 for master, x, y in start.values() if not TAP.match(master))
        removed = sorted(name for name in start if name not in eco)
        added = sorted(name for name in eco if name not in start)
        not_buffers = [name for name in added if not BUFFER.match(eco[name][0])]
        resized = sum(1 for name in start if name in eco and eco[name][0] != start[name][0])
        moves = []
        for name, (master, x, y) in start.items():
            if name in eco:
                distance = math.hypot(eco[name][1] - x, eco[name][2] - y)
                if distance > 0:
                    moves.append((distance, name))
        moves.sort(reverse=True)

        print(f"== {level}: {start_def} -> {eco_def}")
        print(f"{'instances':>10} {'resized':>8} {'moved':>7} {'added':>7} {'removed':>8} {'largest move':>13}")
        largest = moves[0][0] if moves else 0.0
        print(f"{counted:>10} {resized:>8} {len(moves):>7} {len(added):>7} {len(removed):>8} {largest:>10.3f} um")
        for distance, name in moves[:5]:
            master, x, y = start[name]
            print(f"  {name} ({eco[name][0]}) {distance:.3f} um, from ({x:.3f}, {y:.3f}) "
                  f"to ({eco[name][1]:.3f}, {eco[name][2]:.3f})")

        check(not removed, f"{level}: {len(removed)} of the start's instances are missing from the ECO database"
              + (f" ({', '.join(removed[:5])})" if removed else ""))
        check(largest <= MAX_MOVE_UM, f"{level}: largest move {largest:.3f} um, limit {MAX_MOVE_UM:.0f} um"
              + (f" ({moves[0][1]})" if moves else ""))
        check(not not_buffers, f"{level}: {len(not_buffers)} of the added cells are no buffers"
              + (f" ({', '.join(f'{name} {eco[name][0]}' for name in not_buffers[:5])})" if not_buffers else ""))
        allowed = math.floor(MAX_ADDED_PCT / 100.0 * counted)
        share = 100.0 * len(added) / counted if counted else math.inf
        check(counted > 0 and len(added) <= allowed, f"{level}: {len(added)} added instances ({share:.2f}%), "
              f"limit {allowed} ({MAX_ADDED_PCT:.0f}% of the start's {counted})")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

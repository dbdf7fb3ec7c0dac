#!/usr/bin/env python3
"""Placement and cell changes of an ECO, against the routed database it started from.

Each instance of the start must still be in the ECO database, at most 5 um
from where it was (placement origin). New instances must be buffers, and at
most 2% of the start's instances, fill and taps not counted. Filler and decap
cells are refilled by every round, so they are left out on both sides. The
clock cells (clkbuf and clkload cells, and every cell that drives a net of
USE CLOCK) must keep their names, masters and places.

A functional ECO lists its own cells (--patch): the new cells, which may be
of any kind and are not counted against the buffers, and the cells of the
replaced cone, which must be gone. A level taken as it is (--same) must show
no change at all.

Seen to fail in tests/test_checks_eco.py, on crafted DEFs with a cell moved by
5.1 um, a removed cell, an added inverter, one buffer too many, a moved clock
buffer, and a patch whose replaced cell is kept or whose unlisted cells are
removed or no buffers.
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
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)")
DRIVER_PINS = {"Y", "GCLK", "Q", "QN"}
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(handle, title):
    """Statements of a DEF section up to its END line, each without its ';'; None where the file ends first."""
    text = []
    for line in handle:
        if re.match(rf"\s*END\s+{title}\b", line):
            return [item.strip() for item in "".join(text).split(";") if item.strip()]
        text.append(line)
    return None


def read_def(path):
    """{name: (master, x_um, y_um)} of the COMPONENTS, fill left out, and the names of the clock cells."""
    units = declared = entries = nets = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                entries = statements(handle, "COMPONENTS")
            if re.match(r"\s*NETS\s+\d+\s*;", line):
                nets = statements(handle, "NETS")
                break
    if entries is None:
        raise DefError("no complete COMPONENTS section")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if len(entries) != declared:
        raise DefError(f"{len(entries)} components read, {declared} declared")
    if nets is None:
        raise DefError("no complete NETS section")

    components = {}
    for item in entries:
        match = ENTRY.match(item)
        if not match:
            raise DefError(f"unread component '{item[:80]}'")
        name, master, rest = match.groups()
        name = plain(name)
        if name in components:
            raise DefError(f"component {name} twice")
        if FILL.match(master):
            continue
        location = LOCATION.search(rest)
        if not location:
            raise DefError(f"component {name} ({master}) is not placed")
        components[name] = (master, int(location.group(2)) / units, int(location.group(3)) / units)

    # Only the net's own connection list is read, which ends where its
    # properties (+ USE, + ROUTED and so on) begin.
    clock = {name for name in components if CLOCK_NAME.match(name)}
    for item in nets:
        if not re.search(r"\+\s*USE\s+CLOCK\b", item):
            continue
        for instance, pin in CONNECTION.findall(item.split(" + ", 1)[0]):
            if instance != "PIN" and pin in DRIVER_PINS:
                clock.add(plain(instance))
    return components, clock


def read_patch(cells_path, removed_path):
    """Names of a functional ECO's new cells and of the cells it replaced."""
    cells = []
    with open(cells_path) as handle:
        for line in handle:
            words = line.split()
            if words:
                if len(words) != 4:
                    raise DefError(f"{cells_path}: line '{line.strip()}' is not name, master, x, y")
                cells.append(plain(words[0]))
    with open(removed_path) as handle:
        removed = [plain(line.strip()) for line in handle if line.strip()]
    return cells, removed


def names(items, count=5):
    return f" ({', '.join(items[:count])}{', ...' if len(items) > count else ''})" if items else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=START_DEF,ECO_DEF")
    parser.add_argument("--patch", nargs="*", default=[], metavar="LEVEL=CELLS,REMOVED",
                        help="a functional ECO's cell list (name, master, x, y a line) and its replaced cells")
    parser.add_argument("--same", nargs="*", default=[], metavar="LEVEL", help="levels taken as they are")
    args = parser.parse_args()
    patches = dict(item.split("=", 1) for item in args.patch)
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
            start, start_clock = read_def(start_def)
            eco, eco_clock = read_def(eco_def)
            patch_cells, replaced = read_patch(*patches[level].split(",")) if level in patches else ([], [])
        except (OSError, DefError) as error:
            check(False, f"{level}: {error}")
            continue

        counted = sum(1 for master, x, y in start.values() if not TAP.match(master))
        removed = sorted(name for name in start if name not in eco)
        added = sorted(name for name in eco if name not in start)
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

        if level in args.same:
            changes = resized + len(moves) + len(added) + len(removed)
            check(changes == 0, f"{level}: taken as it is, {changes} changes against its start")

        # Functional patch
        if level in patches:
            share = 100.0 * len(patch_cells) / counted if counted else math.inf
            print(f"patch: {len(patch_cells)} new cells ({share:.2f}% of the start's {counted} instances), "
                  f"{len(replaced)} replaced{names(replaced)}")
            stale = [name for name in patch_cells if name not in eco or name in start]
            check(not stale, f"{level}: {len(patch_cells) - len(stale)} of the patch's {len(patch_cells)} cells "
                  f"are new in the ECO database" + names(stale))
            kept = [name for name in replaced if name not in start or name in eco]
            check(not kept, f"{level}: {len(replaced) - len(kept)} of the {len(replaced)} replaced cells "
                  f"are gone from the ECO database" + names(kept))
        removed = [name for name in removed if name not in replaced]
        added = [name for name in added if name not in patch_cells]
        not_buffers = [name for name in added if not BUFFER.match(eco[name][0])]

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

        # Clock cells
        changed = sorted(name for name in start_clock | eco_clock
                         if name not in start_clock or name not in eco_clock or start.get(name) != eco.get(name))
        check(bool(start_clock) and not changed,
              f"{level}: {len(start_clock)} clock cells, {len(changed)} added, removed, resized or moved"
              + names([f"{name} {start.get(name, ('absent',))[0]} -> {eco.get(name, ('absent',))[0]}"
                       for name in changed]))

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

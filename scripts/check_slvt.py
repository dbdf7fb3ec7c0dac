#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level's layout, routed or after the ECO.

Taps, fillers and decaps are left out of the count, and macros and partition
blocks are no standard cells. The limit is 32% at every level. Seen to fail on
tests/cases/slvt/heavy.def, whose cells are 40% SLVT.
"""

import argparse
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    flavours = {"R": 0, "L": 0, "SL": 0}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        match = STANDARD.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()
    passed = failed = 0
    print(f"{'level':<12} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}  DEF")
    for item in args.layouts:
        level, def_file = item.split("=", 1)
        try:
            flavours = count(def_file)
        except OSError:
            print(f"FAIL {level}: missing {def_file}: the check reads the routed layout "
                  f"(CHECK_STAGE=place gives an estimate on the placed one)")
            failed += 1
            continue
        total = sum(flavours.values()) if flavours else 0
        if not total:
            print(f"FAIL {level}: no standard cells in {def_file}")
            failed += 1
            continue
        share = 100.0 * flavours["SL"] / total
        print(f"{level:<12} {flavours['R']:>7} {flavours['L']:>7} {flavours['SL']:>7} {share:>6.1f}%  {def_file}")
        good = share <= LIMIT_PCT
        print(f"{'PASS' if good else 'FAIL'} {level}: {share:.1f}% SLVT, limit {LIMIT_PCT:.0f}%")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of every level and revision at TT on the workload, from sign-off's
power runs, with the standard cells' leakage split by threshold class.

Reads build/signoff/NAME/report.json and build/signoff/NAME/power/instances.tsv.
A missing or unreadable run fails the table. Seen to fail on a missing
instances.tsv.
"""

import argparse
import csv
import json
import os
import re
import sys

CLASSES = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "workload_ns")


def leakage_by_class(path):
    totals = {name: 0.0 for _, name in CLASSES}
    totals["SRAM and blocks"] = 0.0
    counts = {name: 0 for name in totals}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", row["cell"])
            name = dict(CLASSES)[match.group(1)] if match else "SRAM and blocks"
            totals[name] += float(row["leakage_w"]) * 1e6
            counts[name] += 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="REVISION:LEVEL=FOLDER")
    args = parser.parse_args()

    failed = 0
    rows = []
    for item in args.runs:
        label, folder = item.split("=", 1)
        report = os.path.join(folder, "report.json")
        instances = os.path.join(folder, "power", "instances.tsv")
        try:
            with open(report) as handle:
                figures = json.load(handle)["figures"]
            missing = [name for name in FIGURES if name not in figures]
            if missing:
                raise ValueError(f"{report} has no {', '.join(missing)}")
            leakage, counts = leakage_by_class(instances)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        rows.append((label, figures, leakage, counts))

    print("Power at TT on the workload (mW), and leakage by class (uW)")
    header = ["revision:level", "total", "internal", "switching", "leakage", "macros", "workload ns"]
    header += [f"{name} leak (insts)" for _, name in CLASSES] + ["SRAM/blocks leak"]
    print("  ".join(f"{text:>18}" for text in header))
    for label, figures, leakage, counts in rows:
        cells = [f"{figures[name]:.3f}" for name in FIGURES[:-1]] + [f"{figures['workload_ns']:.0f}"]
        cells += [f"{leakage[name]:.2f} ({counts[name]})" for _, name in CLASSES]
        cells += [f"{leakage['SRAM and blocks']:.1f}"]
        print("  ".join(f"{text:>18}" for text in [label] + cells))
    print(f"{len(rows)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of every level and revision at TT on the workload, from sign-off's
power runs, split so that the columns add up to the total.

Sign-off's internal, switching and leakage figures hold every instance with a
Liberty view, the SRAMs included. Its macro figure holds the SRAMs once more,
with the power.macro_mw of the configuration added to each, and at the top
each partition at its own run's total. The total is the standard cells plus
the macro figure. So the table gives the standard cells' internal, switching
and leakage power (power/instances.tsv), the SRAMs' Liberty power, the
configured SRAM power and the partitions, which add up to the total, and the
SRAMs' share of it, at the top the SRAMs inside the partitions.

Reads build/signoff/NAME/report.json and build/signoff/NAME/power/instances.tsv.
A missing or unreadable run, a partition whose run of the same revision is not
in the table, and figures that do not add up within 0.01 mW fail the table.
Seen to fail in tests/test_power_table.py on a missing instances.tsv, a
missing figure, a top without its partition's run, and a total that is not
the standard cells and macros.
"""

import argparse
import csv
import json
import os
import re
import sys

CLASSES = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "workload_ns")
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
TOLERANCE_MW = 0.01


def read_instances(path):
    """Standard cells' power by kind and their leakage by class, and each macro cell's power and count."""
    cells = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    leakage = {name: 0.0 for _, name in CLASSES}
    counts = {name: 0 for _, name in CLASSES}
    macros = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            match = STANDARD.search(row["cell"])
            if match:
                for key, value in zip(cells, power):
                    cells[key] += value
                name = dict(CLASSES)[match.group(1)]
                leakage[name] += power[2] * 1e3
                counts[name] += 1
            else:
                total, count = macros.get(row["cell"], (0.0, 0))
                macros[row["cell"]] = (total + sum(power), count + 1)
    return cells, leakage, counts, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="REVISION:LEVEL=FOLDER")
    args = parser.parse_args()

    failed = 0
    runs = {}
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
            runs[label] = (figures, *read_instances(instances))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1

    def holds_partitions(label):
        revision = label.split(":")[0]
        return any(f"{revision}:{cell}" in runs for cell in runs[label][4])

    # Partitions first, so that the top finds their SRAMs
    rows = {}
    for label in sorted(runs, key=holds_partitions):
        figures, cells, leakage, counts, macros = runs[label]
        revision = label.split(":")[0]
        sram = partitions = partition_sram = 0.0
        problems = []
        for cell, (power, count) in macros.items():
            part = f"{revision}:{cell}"
            if part in rows:
                partitions += count * rows[part]["total"]
                partition_sram += count * (rows[part]["sram"] + rows[part]["configured"] + rows[part]["inner_sram"])
            elif power == 0.0:
                problems.append(f"no run of {cell} at {revision} in the table")
            else:
                sram += power
        standard = sum(cells.values())
        configured = figures["macro_power_mw"] - sram - partitions
        row = {"total": figures["power_mw"], "cells": cells, "sram": sram, "configured": configured,
               "partitions": partitions, "inner_sram": partition_sram, "leakage": leakage, "counts": counts,
               "workload": figures["workload_ns"]}
        own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        if abs(own - standard - sram) > TOLERANCE_MW:
            problems.append(f"internal, switching and leakage {own:.3f} mW are not the standard cells' "
                            f"{standard:.3f} and the SRAMs' {sram:.3f}")
        if abs(figures["power_mw"] - standard - figures["macro_power_mw"]) > TOLERANCE_MW:
            problems.append(f"the total {figures['power_mw']:.3f} mW is not the standard cells' {standard:.3f} "
                            f"and the macros' {figures['macro_power_mw']:.3f}")
        if configured < -TOLERANCE_MW:
            problems.append(f"the macros' {figures['macro_power_mw']:.3f} mW are less than the SRAMs and partitions")
        if problems:
            print(f"FAIL {label}: {'; '.join(problems)}")
            failed += 1
            continue
        rows[label] = row

    print("Power at TT on the workload (mW): the standard cells by kind, the SRAMs by their Liberty views and by the "
          "configuration's addition, and the partitions by their own runs, which add up to the total; the SRAMs' "
          "share, at the top inside the partitions; and the standard cells' leakage by class (uW)")
    header = ["revision:level", "total", "internal", "switching", "leakage", "SRAM Liberty", "SRAM added",
              "partitions", "SRAM share", "workload ns"] + [f"{name} leak (insts)" for _, name in CLASSES]
    print("  ".join(f"{text:>16}" for text in header))
    for item in args.runs:
        label = item.split("=", 1)[0]
        if label not in rows:
            continue
        row = rows[label]
        share = 100.0 * (row["sram"] + row["configured"] + row["inner_sram"]) / row["total"]
        cells = [f"{row['total']:.3f}"] + [f"{row['cells'][key]:.3f}" for key in ("internal", "switching", "leakage")]
        cells += [f"{row['sram']:.3f}", f"{row['configured']:.3f}", f"{row['partitions']:.3f}", f"{share:.1f}%",
                  f"{row['workload']:.0f}"]
        cells += [f"{row['leakage'][name]:.2f} ({row['counts'][name]})" for _, name in CLASSES]
        print("  ".join(f"{text:>16}" for text in [label] + cells))
    print(f"{len(rows)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Markers of sign-off DRC runs, a row a run, from their report.json and violations.txt."""

import argparse
import collections
import json
import os
import re
import sys


def drc_check(report):
    checks = report["checks"]
    if isinstance(checks, dict):
        return checks.get("drc")
    return next((check for check in checks if check.get("name") == "drc"), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a label such as sge/seed 1, and the run's --out")
    parser.add_argument("--rules", action="store_true", help="also list the markers by rule")
    args = parser.parse_args()

    failed = 0
    print(f"{'run':<24} {'drc':<6} {'windows':<12} {'judged':>7} {'stock':>8}  stock rules")
    for item in args.runs:
        label, folder = item.split("=", 1)
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            print(f"{label:<24} FAIL: no {report_path}")
            failed += 1
            continue
        with open(report_path) as handle:
            check = drc_check(json.load(handle))
        if check is None:
            print(f"{label:<24} FAIL: the run has no drc check")
            failed += 1
            continue

        windows = "-"
        for note in check.get("notes", []):
            found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
            if found:
                windows = f"{found.group(1)} of {found.group(2)}"
        figures = check.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")

        # Every line of the marker file is a rule and a box
        rules = collections.Counter()
        markers_path = os.path.join(folder, "drc", "violations.txt")
        unread = []
        if os.path.exists(markers_path):
            with open(markers_path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) == 5 and all(re.fullmatch(r"-?[0-9.]+", word) for word in words[1:]):
                        rules[words[0]] += 1
                    elif words:
                        unread.append(line.strip())
        else:
            unread.append(f"no {markers_path}")

        good = check.get("status") == "pass" and judged == 0 and windows != "-" and not unread \
            and stock == sum(rules.values())
        failed += not good
        listing = " ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) if args.rules else len(rules)
        print(f"{label:<24} {check.get('status', '-'):<6} {windows:<12} {judged if judged is not None else '-':>7} "
              f"{stock if stock is not None else '-':>8}  {listing}")
        for line in unread[:5]:
            print(f"{'':<24} FAIL: unread marker line: {line}")
        if stock != sum(rules.values()):
            print(f"{'':<24} FAIL: {sum(rules.values())} markers in the file, {stock} counted by the run")

    print(f"{len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

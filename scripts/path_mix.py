#!/usr/bin/env python3
"""Stage split and threshold mix of a level's worst setup paths at SS.

Runs scripts/path_mix.tcl in the layout tool (CHECK_PNR) and splits each
path of its report into launch latency, clock to Q, cell and wire delay,
capture latency, setup time (or the output budget), uncertainty and CRPR,
and counts the data-path cells of each threshold class. A port's budget
counts from its reference register, whose latency stands as the launch or
capture, and an input's budget stands in the clock to Q column. Fails on a missing input or a path that it
can't split.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
LABELLED = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|output external delay)")
CLASS = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def split_path(text):
    start = re.search(r"Startpoint: (\S+)", text).group(1)
    end = re.search(r"Endpoint: (\S+)", text).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack", text).group(1))
    launch_text, capture_text = text.split("data arrival time", 1)
    launch = [ROW.match(line) for line in launch_text.splitlines()]
    launch = [(float(m.group(1)), float(m.group(2)), m.group(3), m.group(4)) for m in launch if m]
    figures = {"start": start, "end": end, "slack": slack}
    external = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay", launch_text, re.M)
    if external:
        # An input port launches at its budget's reference register, and the
        # budget stands in the clock to Q column.
        clock_row = next(index for index, row in enumerate(launch) if row[2] == start) - 1
        figures["launch"] = float(external.group(2)) - float(external.group(1))
        figures["clock_to_q"] = float(external.group(1)) + launch[clock_row + 1][0]
    else:
        clock_row = next(index for index, row in enumerate(launch) if instance(row[2]) == start)
        figures["launch"] = launch[clock_row][1]
        figures["clock_to_q"] = launch[clock_row + 1][0] if clock_row + 1 < len(launch) else 0.0
    cells = wires = 0.0
    mix = {"R": 0, "L": 0, "SL": 0}
    previous = instance(launch[clock_row + 1][2]) if clock_row + 1 < len(launch) else ""
    for delay, _, pin, cell in launch[clock_row + 2:]:
        if instance(pin) == previous:
            cells += delay
            match = CLASS.search(cell)
            if match:
                mix[match.group(1)] += 1
        else:
            wires += delay
        previous = instance(pin)
    figures.update(cells=cells, wires=wires, mix=mix)
    edge = float(re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", capture_text, re.M).group(2))
    capture = [ROW.match(line) for line in capture_text.splitlines()]
    capture = [m for m in capture if m]
    # An output port is captured at its budget's reference register.
    own = [m for m in capture if instance(m.group(3)) == end] or capture[-1:]
    figures["capture"] = float(own[0].group(2)) - edge if own else float("nan")
    for line in capture_text.splitlines():
        match = LABELLED.match(line)
        if match:
            figures[match.group(3)] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in args.netlists + args.libs + [args.spef, args.sdc] if not os.path.exists(path)]
    if missing:
        print(f"FAIL missing {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, f"{args.top}_paths.rpt")
    env = dict(os.environ, PATH_TOP=args.top, PATH_NETLISTS=" ".join(args.netlists), PATH_SPEF=args.spef,
               PATH_SDC=args.sdc, PATH_LIBS=" ".join(args.libs), PATH_COUNT=str(args.count), PATH_OUT=report)
    command = shlex.split(os.environ.get("CHECK_PNR", "openroad -exit -no_init")) + ["scripts/path_mix.tcl"]
    with open(os.path.join(args.out, f"{args.top}_paths.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0 or not os.path.exists(report):
        print(f"FAIL timing session ended with status {result.returncode}, see {args.out}")
        print("0 passed, 1 failed")
        return 1

    with open(report) as handle:
        blocks = [block for block in re.split(r"\n(?=Startpoint:)", handle.read()) if "Startpoint:" in block]
    passed = failed = 0
    print(f"{args.top}: {args.spef}, {args.sdc}")
    print(f"{'slack':>7} {'launch':>7} {'CK-Q':>6} {'cells':>7} {'wires':>6} {'capture':>7} {'setup':>6} "
          f"{'uncert':>6} {'CRPR':>6}  {'R/L/SL':>8}  path")
    for block in blocks:
        try:
            path = split_path(block)
        except (AttributeError, StopIteration, ValueError, IndexError) as error:
            print(f"FAIL a path could not be split: {error}")
            failed += 1
            continue
        mix = path["mix"]
        setup = path.get("library setup time", path.get("output external delay", 0))
        print(f"{path['slack']:7.1f} {path['launch']:7.1f} {path['clock_to_q']:6.1f} {path['cells']:7.1f} "
              f"{path['wires']:6.1f} {path['capture']:7.1f} {setup:6.1f} "
              f"{path.get('clock uncertainty', 0):6.1f} {path.get('clock reconvergence pessimism', 0):6.1f}  "
              f"{mix['R']:>2}/{mix['L']:>2}/{mix['SL']:>2}  {path['start']} -> {path['end']}")
        passed += 1
    if not blocks:
        print("FAIL no path in the report")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

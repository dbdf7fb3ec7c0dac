#!/usr/bin/env python3
"""Run the testbench's reset case in four states, from an unknown and from random starts.

Each run must pass the bench, and the reset monitor (scripts/reset_monitor.sv)
must find every control output known from the end of the first reset on. The
RTL is always run; the synthesized and final netlists when they are given.

Seen to fail on tests/cases/reset/lane_gate.patch, which stops the row-gradient
unit's clock gate from being forced open during reset (and drops the unit's
own assertion of it): from the unknown start u_lane*.rg_valid stays unknown.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from check_scan import kit_models

MACRO_MODELS = ["rtl/macros/fakeram7_128x64.v", "rtl/macros/fakeram_256x128.v", "rtl/macros/fakeram_256x64.v"]


def rtl_files(bench_list):
    files = []
    with open(bench_list) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                files.append(os.path.expandvars(line))
    return files


def patched_copy(files, patch, out_dir):
    """The RTL copied under out_dir with the patch applied."""
    copy = os.path.join(out_dir, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    moved = []
    for path in files:
        if path.startswith("rtl/"):
            target = os.path.join(copy, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(path, target)
            moved.append(os.path.abspath(target))
        else:
            moved.append(path)
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-d", copy], stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply: {result.stdout}{result.stderr}")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-list", default="tb/bench.f")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE,FILE",
                        help="a netlist of the top and its partitions, run beside the RTL")
    parser.add_argument("--netlist-seeds", type=int, nargs="*", default=[1],
                        help="random starts of the netlists, which run at plain pace in two states")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL, for the failing case")
    parser.add_argument("--period-ns", default="1.1428")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files = rtl_files(args.bench_list)
    bench = [path for path in files if path.startswith("tb/")]
    designs = {"rtl": files}
    if args.patch:
        designs = {"rtl-patched": patched_copy(files, args.patch, args.out)}
    for item in args.netlist:
        name, netlists = item.split("=", 1)
        netlists = netlists.split(",")
        missing = [path for path in netlists if not os.path.exists(path)]
        if missing:
            print(f"FAIL {name}: missing {', '.join(missing)}")
            print("0 passed, 1 failed")
            return 1
        designs[name] = kit_models(args.out) + MACRO_MODELS + netlists + bench

    passed = failed = 0
    simulate = os.environ.get("CHECK_SIM", "tools/checks/simulate.sh")
    print(f"{'design':<12} {'start':<10} {'bench':<6} {'monitor':<28} {'time':>6}")
    for name, sources in designs.items():
        filelist = os.path.join(args.out, f"{name}.f")
        with open(filelist, "w") as handle:
            handle.write("\n".join(sources + [os.path.abspath("scripts/reset_monitor.sv")]) + "\n")
        gate = [] if name.startswith("rtl") else ["gate"]
        seeds = args.seeds if name.startswith("rtl") else args.netlist_seeds
        for start in ["x"] + [f"random:{seed}:sge" for seed in seeds]:
            log = os.path.join(args.out, f"{name}_{start.split(':')[0]}{start.split(':')[1] if ':' in start else ''}.log")
            started = time.time()
            result = subprocess.run([simulate, log, filelist, "sge_tb reset_monitor", start] + gate
                                    + ["+test=reset", f"+period_ns={args.period_ns}"])
            seconds = time.time() - started
            with open(log) as handle:
                text = handle.read()
            bench_pass = "BENCH PASS" in text and result.returncode == 0
            summary = re.search(r"RESET_MONITOR armed (-?\d+), checked (\d+) cycles, (\d+) unknown", text)
            armed, checked, unknown = (int(value) for value in summary.groups()) if summary else (-1, 0, -1)
            monitor = (f"{unknown} unknown in {checked} cycles" if summary and armed >= 0
                       else "never armed" if summary else "no summary")
            good = bench_pass and summary is not None and armed >= 0 and checked > 0 and unknown == 0
            print(f"{name:<12} {start.split(':')[0] + (' ' + start.split(':')[1] if ':' in start else ''):<10} "
                  f"{'pass' if bench_pass else 'FAIL':<6} {monitor:<28} {seconds:>5.0f}s")
            if not good:
                errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line
                          or "RESET_MONITOR" in line and "is " in line or "error:" in line]
                for line in errors[:6]:
                    print(f"    {line.strip()}")
                print(f"    log {log}")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Mutants of revision key's widened direction key, each run on the testbench and the decode's unit bench."""

import argparse
import os
import shutil
import subprocess
import sys
import time

from mutate_direction import (CASES, RELEASED_RUNS, ROOT, SIMULATE, Edit, Mutant, added_lines, build, mutate,
                              run_bench, table, verdict)

PATCH = os.path.join(ROOT, "eco", "key", "key.patch")
UNIT_BENCH = os.path.join(ROOT, "tests", "unit", "key_take.sv")
UNIT_FILES = ["rtl/common/sge_fp32_div.sv", "rtl/ingress/ing_parse.sv"]
KEY_RUN = "key"

PARSE = "rtl/ingress/ing_parse.sv"
LOW = "(w_data[63:32] == DIRECTION_KEY)"
HIGH = "(w_data[95:64] == DIRECTION_KEY_HIGH)"
TYPE = "(w_data[3:0] == TYPE_DIRECTION) && "
HIGH_KEY = "DIRECTION_KEY_HIGH = 32'h64C0DE64;"

MUTANTS = [
    Mutant("high_bit0", "high key bit 0 set (a zero bit)",
           (Edit(PARSE, HIGH_KEY, "DIRECTION_KEY_HIGH = 32'h64C0DE65;"),)),
    Mutant("high_bit2", "high key bit 2 cleared (a one bit)",
           (Edit(PARSE, HIGH_KEY, "DIRECTION_KEY_HIGH = 32'h64C0DE60;"),)),
    Mutant("high_bit31", "high key bit 31 set",
           (Edit(PARSE, HIGH_KEY, "DIRECTION_KEY_HIGH = 32'hE4C0DE64;"),)),
    Mutant("high_dropped", "high half not compared (revision dir)",
           (Edit(PARSE, HIGH, "1'b1"),)),
    Mutant("low_dropped", "low half not compared",
           (Edit(PARSE, LOW, "1'b1"),)),
    Mutant("either_half", "&& before the high half taken as ||",
           (Edit(PARSE, LOW + " &&", LOW + " ||"),)),
    Mutant("high_inverted", "high compare inverted",
           (Edit(PARSE, HIGH, HIGH.replace("==", "!=")),)),
    Mutant("high_field", "high half compared in bits 127:96",
           (Edit(PARSE, HIGH, HIGH.replace("[95:64]", "[127:96]")),)),
    Mutant("high_shifted", "high half compared in bits 96:65",
           (Edit(PARSE, HIGH, HIGH.replace("[95:64]", "[96:65]")),)),
    Mutant("halves_swapped", "each half compared with the other key",
           (Edit(PARSE, LOW, "(w_data[63:32] == DIRECTION_KEY_HIGH)"),
            Edit(PARSE, HIGH, "(w_data[95:64] == DIRECTION_KEY)"))),
    Mutant("type_dropped", "any type with both halves is keyed",
           (Edit(PARSE, TYPE, ""),)),
    Mutant("high_byte", "only bits 71:64 of the high half compared",
           (Edit(PARSE, HIGH, "(w_data[71:64] == DIRECTION_KEY_HIGH[7:0])"),)),
    Mutant("high_ones", "only the one bits of the high half compared (no NOR gates)",
           (Edit(PARSE, HIGH, "((w_data[95:64] & DIRECTION_KEY_HIGH) == DIRECTION_KEY_HIGH)"),)),
    Mutant("high_zeros", "only the zero bits of the high half compared (no NAND gates)",
           (Edit(PARSE, HIGH, "((w_data[95:64] | DIRECTION_KEY_HIGH) == DIRECTION_KEY_HIGH)"),)),
]

# Equivalent edits, run only with --probes, where each must survive
PROBES = [
    Mutant("high_decimal", "high key written in decimal",
           (Edit(PARSE, HIGH_KEY, "DIRECTION_KEY_HIGH = 32'd1690361444;"),),
           reason="equivalent: the same value"),
    Mutant("high_split", "high half compared as two 16-bit words",
           (Edit(PARSE, HIGH, "(w_data[95:80] == DIRECTION_KEY_HIGH[31:16]) && "
                              "(w_data[79:64] == DIRECTION_KEY_HIGH[15:0])"),),
           reason="equivalent: the same compare"),
]


def run_unit(work, timeout):
    """The decode's unit bench on a copy, through the project's simulator wrapper."""
    filelist = os.path.join(work, "unit_key.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join([os.path.join(work, path) for path in UNIT_FILES] + [UNIT_BENCH]) + "\n")
    log = os.path.join(work, "unit_key.log")
    try:
        result = subprocess.run([SIMULATE, log, filelist, "key_take", "x"], cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", f"no end after {timeout} s"
    output = open(log).read() if os.path.exists(log) else ""
    if result.returncode == 0 and "UNIT PASS" in output:
        return "pass", ""
    for line in output.splitlines():
        if "UNIT FAIL" in line or "ERROR" in line or "rror:" in line:
            return "fail", line.strip()
    return "fail", f"exit {result.returncode}, no UNIT PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "source_key"),
                        help="copy of the sources with both patch series applied (holds rtl/)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutate_key"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one build or run")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="run these mutants alone")
    parser.add_argument("--probes", action="store_true", help="run the equivalent mutants, which must survive")
    args = parser.parse_args()

    for needed in (os.path.join(args.source, "rtl"), os.path.join(CASES, KEY_RUN, "meta.hex"), PATCH, UNIT_BENCH):
        if not os.path.exists(needed):
            print(f"missing {needed}")
            return 2
    if shutil.which("verilator") is None:
        print("verilator is not on PATH")
        return 2
    with open(PATCH) as handle:
        added = added_lines(handle.read())

    mutants = PROBES if args.probes else MUTANTS
    if args.only:
        known = {mutant.name: mutant for mutant in MUTANTS + PROBES}
        unknown = [name for name in args.only if name not in known]
        if unknown:
            print(f"unknown mutants: {' '.join(unknown)}")
            return 2
        mutants = [known[name] for name in args.only]
    os.makedirs(args.work, exist_ok=True)
    tests = [KEY_RUN] + RELEASED_RUNS

    # Unmutated copy
    start = time.time()
    base = os.path.join(args.work, "base")
    mutate(args.source, base, Mutant("base", "", ()), added)
    if not build(base, args.threads, args.timeout):
        print(f"the unmutated copy does not build, see {base}/build.log")
        return 2
    failing = []
    for test in tests:
        status, message = run_bench(base, test, args.timeout)
        if status != "pass":
            failing.append(f"{test} ({message})")
    status, message = run_unit(base, args.timeout)
    if status != "pass":
        failing.append(f"unit ({message})")
    if failing:
        print(f"the unmutated copy fails: {', '.join(failing)}")
        return 2
    print(f"unmutated copy: {len(tests)} runs and the unit bench pass ({time.time() - start:.0f} s)")

    # Mutants
    rows = [("mutant", "change", "result", "killed by", "first message or reason")]
    outcome = {}
    for mutant in mutants:
        start = time.time()
        work = os.path.join(args.work, mutant.name)
        try:
            mutate(args.source, work, mutant, added)
        except ValueError as error:
            print(f"{mutant.name}: {error}")
            outcome[mutant.name] = "error"
            rows.append((mutant.name, mutant.change, "error", "-", str(error)))
            continue
        results = None
        if build(work, args.threads, args.timeout):
            results = {test: run_bench(work, test, args.timeout) for test in tests}
            results["unit"] = run_unit(work, args.timeout)
        result, killers = verdict(results)
        outcome[mutant.name] = result
        if results is None:
            message = "build failed"
        elif killers:
            message = results[killers[0]][1][:70]
        else:
            message = mutant.reason or "reason not known"
        rows.append((mutant.name, mutant.change, result, " ".join(killers) or "-", message))
        print(f"{mutant.name}: {result} ({time.time() - start:.0f} s)", flush=True)

    print()
    print(table(rows))
    killed = sum(1 for result in outcome.values() if result == "killed")
    survivors = [name for name, result in outcome.items() if result == "survived"]
    errors = [name for name, result in outcome.items() if result == "error"]
    print(f"\n{killed} of {len(outcome)} mutants killed")
    if survivors:
        print(f"survived: {' '.join(survivors)}")
    if errors:
        print(f"not run: {' '.join(errors)}")
    return 0 if killed == len(outcome) else 1


if __name__ == "__main__":
    sys.exit(main())

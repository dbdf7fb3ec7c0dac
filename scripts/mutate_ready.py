#!/usr/bin/env python3
"""Mutants of revision ready's body ready term, each run on the testbench and the decode's unit bench."""

import argparse
import os
import shutil
import subprocess
import sys
import time

from mutate_direction import (CASES, RELEASED_RUNS, ROOT, SIMULATE, Edit, Mutant, added_lines, build, mutate,
                              run_bench, table, verdict)

PATCH = os.path.join(ROOT, "eco", "ready", "ready.patch")
UNIT_BENCH = os.path.join(ROOT, "tests", "unit", "ready_take.sv")
UNIT_FILES = ["rtl/common/sge_fp32_div.sv", "rtl/ingress/ing_parse.sv"]
COUNT_HARNESS = os.path.join(ROOT, "eco", "ready", "ready_count.sv")
RUNS = ["idle_gap", "key"]

PARSE = "rtl/ingress/ing_parse.sv"
OWED = "ready_body && in_body && body_open && (outstanding == ({8'd0, body_fire} + 9'd1))"
PLUS = "({8'd0, body_fire} + 9'd1)"
GAP = "(body_owed && !w_valid)"
W_READY = "w_ready      <= header_take || body_next_ready;"
READY_BODY = "ready_body   <= body_next_ready;"

MUTANTS = [
    Mutant("owed_open", "body_open dropped from body_owed",
           (Edit(PARSE, OWED, OWED.replace("body_open && ", "")),)),
    Mutant("owed_plus_zero", "+1 taken as +0",
           (Edit(PARSE, PLUS, PLUS.replace("9'd1", "9'd0")),)),
    Mutant("owed_plus_two", "+1 taken as +2",
           (Edit(PARSE, PLUS, PLUS.replace("9'd1", "9'd2")),)),
    Mutant("owed_fire", "body_fire dropped from the compare",
           (Edit(PARSE, PLUS, "9'd1"),)),
    Mutant("owed_below", "== taken as <",
           (Edit(PARSE, "(outstanding == (", "(outstanding < ("),)),
    Mutant("valid_inverted", "w_valid polarity inverted",
           (Edit(PARSE, GAP, "(body_owed && w_valid)"),)),
    Mutant("valid_dropped", "w_valid term dropped",
           (Edit(PARSE, GAP, "body_owed"),)),
    Mutant("valid_late", "w_valid read from its pin register",
           (Edit(PARSE, GAP, "(body_owed && !valid_q)"),)),
    Mutant("or_as_and", "|| before the owed term taken as &&",
           (Edit(PARSE, "body_next || (", "body_next && ("),)),
    Mutant("next_dropped", "body_next dropped from body_next_ready",
           (Edit(PARSE, "body_next || " + GAP, GAP),)),
    Mutant("gap_dropped", "owed term dropped (revision key)",
           (Edit(PARSE, "body_next || " + GAP, "body_next"),)),
    Mutant("w_ready_key", "w_ready takes body_next",
           (Edit(PARSE, W_READY, W_READY.replace("body_next_ready", "body_next")),)),
    Mutant("ready_body_key", "ready_body takes body_next",
           (Edit(PARSE, READY_BODY, READY_BODY.replace("body_next_ready", "body_next")),)),
    Mutant("w_ready_header", "header_take dropped from w_ready",
           (Edit(PARSE, W_READY, W_READY.replace("header_take || ", "")),)),
    Mutant("ready_body_header", "ready_body takes header_take too",
           (Edit(PARSE, READY_BODY, READY_BODY.replace("<= ", "<= header_take || ")),)),
]

# Equivalent edits, run only with --probes, where each must survive. The
# count proof passes on each of them.
PROBES = [
    Mutant("owed_ready", "ready_body dropped from body_owed",
           (Edit(PARSE, OWED, OWED.replace("ready_body && ", "")),),
           reason="equivalent: with ready_body low, body_next already covers one beat owed"),
    Mutant("owed_in_body", "in_body dropped from body_owed",
           (Edit(PARSE, OWED, OWED.replace("in_body && ", "")),),
           reason="equivalent after reset: ready_body implies in_body"),
    Mutant("owed_count", "count compare dropped from body_owed",
           (Edit(PARSE, OWED, "ready_body && in_body && body_open"),),
           reason="equivalent after reset: with ready_body high at least one beat is owed, "
                  "and body_next covers two or more"),
    Mutant("owed_at_least", "== taken as >=",
           (Edit(PARSE, "(outstanding == (", "(outstanding >= ("),),
           reason="equivalent: body_next covers two or more beats owed"),
]


def run_unit(work, timeout):
    """The decode's unit bench on a copy, through the project's simulator wrapper."""
    filelist = os.path.join(work, "unit_ready.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join([os.path.join(work, path) for path in UNIT_FILES] + [UNIT_BENCH]) + "\n")
    log = os.path.join(work, "unit_ready.log")
    try:
        result = subprocess.run([SIMULATE, log, filelist, "ready_take", "x"], cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", f"no end after {timeout} s"
    output = open(log).read() if os.path.exists(log) else ""
    if result.returncode == 0 and "UNIT PASS" in output:
        return "pass", ""
    for line in output.splitlines():
        if "UNIT FAIL" in line or "ERROR" in line or "rror:" in line:
            return "fail", line.strip()
    return "fail", f"exit {result.returncode}, no UNIT PASS"


def run_count_proof(work, timeout):
    """The body count induction of eco/ready on the copy's decode."""
    folder = os.path.join(work, "count")
    os.makedirs(folder, exist_ok=True)
    sources = " ".join([os.path.join(work, path) for path in UNIT_FILES] + [COUNT_HARNESS])
    with open(os.path.join(folder, "count.sby"), "w") as handle:
        handle.write("\n".join(["[options]", "mode prove", "depth 12", "", "[engines]", "smtbmc yices", "",
                                "[script]", f"read_slang {sources} --top ready_count", "prep -top ready_count"]) + "\n")
    try:
        result = subprocess.run(["sby", "-f", "count.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout"
    if result.returncode == 0 and "DONE (PASS" in result.stdout:
        return "proved"
    for line in result.stdout.splitlines():
        if "failed assertion" in line:
            return "fails " + line.split("failed assertion ")[1].split(" ")[0].split(".")[-1]
    return "no answer"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "source_ready"),
                        help="copy of the sources with the three patch series applied (holds rtl/)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutate_ready"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one build or run")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="run these mutants alone")
    parser.add_argument("--probes", action="store_true", help="run the equivalent mutants, which must survive")
    parser.add_argument("--proof", action="store_true", help="also run the body count proof on every mutant")
    args = parser.parse_args()

    needed = [os.path.join(args.source, "rtl"), PATCH, UNIT_BENCH, COUNT_HARNESS]
    needed += [os.path.join(CASES, run, "meta.hex") for run in RUNS]
    for path in needed:
        if not os.path.exists(path):
            print(f"missing {path}")
            return 2
    for tool in ["verilator"] + (["sby"] if args.proof else []):
        if shutil.which(tool) is None:
            print(f"{tool} is not on PATH")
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
    tests = RUNS + RELEASED_RUNS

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
    if args.proof and run_count_proof(base, args.timeout) != "proved":
        failing.append("count proof")
    if failing:
        print(f"the unmutated copy fails: {', '.join(failing)}")
        return 2
    print(f"unmutated copy: {len(tests)} runs and the unit bench pass ({time.time() - start:.0f} s)")

    # Mutants
    heading = ("mutant", "change", "result", "killed by", "first message or reason")
    rows = [heading + (("count proof",) if args.proof else ())]
    outcome = {}
    for mutant in mutants:
        start = time.time()
        work = os.path.join(args.work, mutant.name)
        try:
            mutate(args.source, work, mutant, added)
        except ValueError as error:
            print(f"{mutant.name}: {error}")
            outcome[mutant.name] = "error"
            rows.append((mutant.name, mutant.change, "error", "-", str(error)) + (("-",) if args.proof else ()))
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
        row = (mutant.name, mutant.change, result, " ".join(killers) or "-", message)
        if args.proof:
            row += (run_count_proof(work, args.timeout),)
        rows.append(row)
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

#!/usr/bin/env python3
"""Mutants of revision dir's loss-direction logic, each run on the testbench."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATCH = os.path.join(ROOT, "eco", "dir", "direction.patch")
CASES = os.path.join(ROOT, "tests", "cases")
BENCH_LIST = os.path.join(ROOT, "tb", "bench.f")
UNIT_BENCH = os.path.join(ROOT, "tests", "unit", "direction_take.sv")
UNIT_FILES = ["rtl/common/sge_fp32_div.sv", "rtl/ingress/ing_parse.sv"]
SIMULATE = os.path.join(ROOT, "tools", "checks", "simulate.sh")
DIRECTION_RUN = "direction"
RELEASED_RUNS = ["block", "credit", "drain", "flush", "gap", "narrow", "reset", "special", "width", "workload"]
PERIOD_NS = "1.0"

PARSE = "rtl/ingress/ing_parse.sv"
PROB = "rtl/ingress/ing_prob.sv"
INGRESS = "rtl/ingress/sge_ingress.sv"

UNKEYED = "header_unkeyed_q <= !((w_data[3:0] == TYPE_DIRECTION) && (w_data[63:32] == DIRECTION_KEY));"
BARRIER = "barrier_clear_q  <= config_clear;"
WAIT = "assign direction_wait = !header_unkeyed_q && !in_body && !barrier_clear_q;"
SEEN = "assign valid_seen = valid_q && !direction_wait;"
LOAD = "assign direction_load = !header_unkeyed_q && valid_seen && !in_body && !ready_q && !w_ready;"
ROWS_LOAD = "direction_rows    <= data_q[9:8] == 2'd1;"
COLUMNS_LOAD = "direction_columns <= data_q[9:8] == 2'd2;"
ROWS_RESET = "direction_rows    <= 1'b0;"
COLUMNS_RESET = "direction_columns <= 1'b0;"
SELECT = "assign item_select = direction_columns || (item_kind && !direction_rows);"


@dataclass(frozen=True)
class Edit:
    file: str
    before: str
    after: str
    # Which of the matches on the patch's added lines, where the text occurs
    # on more than one of them (the wiring of both instances)
    occurrence: int = 0


@dataclass(frozen=True)
class Mutant:
    name: str
    change: str
    edits: tuple
    released: bool = False
    # The decode's unit bench times the keyed packet's acceptance, which the
    # testbench does not
    unit: bool = False
    # Why the mutant survives, where that is known
    reason: str = ""


MUTANTS = [
    Mutant("key_bit", "key bit 0 flipped",
           (Edit(PARSE, "DIRECTION_KEY = 32'h0D1EC7ED;", "DIRECTION_KEY = 32'h0D1EC7EC;"),)),
    Mutant("type_six", "direction type 5 read as 6",
           (Edit(PARSE, "TYPE_DIRECTION = 4'd5;", "TYPE_DIRECTION = 4'd6;"),)),
    Mutant("key_field", "key compared in bits 95:64",
           (Edit(PARSE, UNKEYED, UNKEYED.replace("w_data[63:32]", "w_data[95:64]")),)),
    Mutant("key_inverted", "key compare inverted",
           (Edit(PARSE, UNKEYED, UNKEYED.replace("== DIRECTION_KEY", "!= DIRECTION_KEY")),), released=True),
    Mutant("type_dropped", "any type with the key is keyed",
           (Edit(PARSE, UNKEYED, "header_unkeyed_q <= !(w_data[63:32] == DIRECTION_KEY);"),), released=True,
           reason="run misses it: no header of another type carries the key in bits 63:32"),
    Mutant("unkeyed_inverted", "header_unkeyed_q inverted",
           (Edit(PARSE, UNKEYED, UNKEYED.replace("<= !((", "<= ((")),), released=True),
    Mutant("barrier_direct", "wait reads config_clear, not its register",
           (Edit(PARSE, WAIT, "assign direction_wait = !header_unkeyed_q && !in_body && !config_clear;"),), unit=True,
           reason="the direction run misses it: a waiting keyed header is taken a cycle sooner, which no bench check times"),
    Mutant("barrier_stuck", "barrier_clear_q stuck at 1",
           (Edit(PARSE, BARRIER, "barrier_clear_q  <= 1'b1;"),)),
    Mutant("wait_in_body", "wait without !in_body",
           (Edit(PARSE, WAIT, "assign direction_wait = !header_unkeyed_q && !barrier_clear_q;"),)),
    Mutant("wait_barrier", "wait without the barrier term",
           (Edit(PARSE, WAIT, "assign direction_wait = !header_unkeyed_q && !in_body;"),)),
    Mutant("wait_stuck", "direction_wait stuck at 0",
           (Edit(PARSE, WAIT, "assign direction_wait = 1'b0;"),)),
    Mutant("seen_inverted", "valid_seen takes || for &&",
           (Edit(PARSE, SEEN, "assign valid_seen = valid_q || !direction_wait;"),), released=True),
    Mutant("visible_valid_q", "header_visible reads valid_q",
           (Edit(PARSE, "assign header_visible = !in_body && valid_seen && !ready_q && !w_ready;",
                 "assign header_visible = !in_body && valid_q && !ready_q && !w_ready;"),)),
    Mutant("load_in_body", "load without !in_body",
           (Edit(PARSE, LOAD, "assign direction_load = !header_unkeyed_q && valid_seen && !ready_q && !w_ready;"),),
           unit=True,
           reason="the direction run misses it: its keyed-looking body beats come while w_ready or ready_q is high"),
    Mutant("load_unkeyed", "every header loads bits 9:8",
           (Edit(PARSE, LOAD, "assign direction_load = valid_seen && !in_body && !ready_q && !w_ready;"),),
           released=True),
    Mutant("code_swap", "codes 1 and 2 swapped",
           (Edit(PARSE, ROWS_LOAD, "direction_rows    <= data_q[9:8] == 2'd2;"),
            Edit(PARSE, COLUMNS_LOAD, "direction_columns <= data_q[9:8] == 2'd1;"))),
    Mutant("code_three", "code 3 taken as 1",
           (Edit(PARSE, ROWS_LOAD, "direction_rows    <= data_q[9:8] == 2'd1 || data_q[9:8] == 2'd3;"),)),
    Mutant("code_field", "code read from bits 11:10",
           (Edit(PARSE, ROWS_LOAD, "direction_rows    <= data_q[11:10] == 2'd1;"),
            Edit(PARSE, COLUMNS_LOAD, "direction_columns <= data_q[11:10] == 2'd2;"))),
    Mutant("reset_rows", "direction_rows resets to 1",
           (Edit(PARSE, ROWS_RESET, "direction_rows    <= 1'b1;"),), released=True),
    Mutant("reset_columns", "direction_columns resets to 1",
           (Edit(PARSE, COLUMNS_RESET, "direction_columns <= 1'b1;"),), released=True),
    Mutant("reset_hold", "reset keeps the direction",
           (Edit(PARSE, ROWS_RESET, "direction_rows    <= direction_rows;"),
            Edit(PARSE, COLUMNS_RESET, "direction_columns <= direction_columns;"))),
    Mutant("select_kind", "item_select stuck at item_kind",
           (Edit(PROB, SELECT, "assign item_select = item_kind;"),)),
    Mutant("select_rows", "direction_rows term dropped",
           (Edit(PROB, SELECT, "assign item_select = direction_columns || item_kind;"),)),
    Mutant("select_columns", "direction_columns term dropped",
           (Edit(PROB, SELECT, "assign item_select = item_kind && !direction_rows;"),)),
    Mutant("wiring_swap", "direction wires swapped at the probability unit",
           (Edit(INGRESS, ".direction_rows    (direction_rows),", ".direction_rows    (direction_columns),", 1),
            Edit(INGRESS, ".direction_columns (direction_columns),", ".direction_columns (direction_rows),", 1))),
]

# Mutants that no run can kill. They are run only with --probes, where each
# must show as a survivor, so that a survivor is seen to fail the check.
PROBES = [
    Mutant("body_fire_valid_q", "body_fire reads valid_q",
           (Edit(PARSE, "assign body_fire = valid_seen && ready_body_q;",
                 "assign body_fire = valid_q && ready_body_q;"),),
           reason="equivalent after reset: ready_body_q is high only in a body, where valid_seen is valid_q"),
    Mutant("columns_bits", "code 2 decoded bit by bit",
           (Edit(PARSE, COLUMNS_LOAD, "direction_columns <= data_q[9] && !data_q[8];"),),
           reason="equivalent: the same decode"),
    Mutant("load_ready", "load without the ready terms",
           (Edit(PARSE, LOAD, "assign direction_load = !header_unkeyed_q && valid_seen && !in_body;"),),
           reason="equivalent under the handshake: while w_ready or ready_q is high the pin register "
                  "still holds the header just taken, so the load repeats its code"),
]


def added_lines(patch_text):
    """Lines that the patch adds, by file, without the leading '+'."""
    added = {}
    current = None
    for line in patch_text.splitlines():
        if line.startswith("+++ "):
            path = line[4:].split("\t")[0].strip()
            current = path[2:] if path.startswith("b/") else path
            added.setdefault(current, [])
        elif line.startswith("--- ") or line.startswith("diff "):
            continue
        elif line.startswith("+") and current is not None:
            added[current].append(line[1:])
    return added


def apply_edit(text, edit, added):
    """Replaces the edit's text on one line that the patch added, else raises ValueError."""
    new_lines = set(added.get(edit.file, []))
    lines = text.split("\n")
    matches = [index for index, line in enumerate(lines) if edit.before in line and line in new_lines]
    if len(matches) <= edit.occurrence:
        raise ValueError(f"{edit.file}: '{edit.before}' is not on {edit.occurrence + 1} added line(s)")
    index = matches[edit.occurrence]
    if lines[index].count(edit.before) != 1:
        raise ValueError(f"{edit.file}:{index + 1}: '{edit.before}' occurs more than once on the line")
    lines[index] = lines[index].replace(edit.before, edit.after)
    return "\n".join(lines)


def mutate(source, target, mutant, added):
    """Copies the patched RTL below target and applies the mutant's edits."""
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(target, "rtl"))
    for edit in mutant.edits:
        path = os.path.join(target, edit.file)
        with open(path) as handle:
            text = handle.read()
        text = apply_edit(text, edit, added)
        with open(path, "w") as handle:
            handle.write(text)


def bench_list(rtl_root, path):
    with open(BENCH_LIST) as handle:
        entries = handle.read().splitlines()
    lines = []
    for entry in entries:
        if entry.startswith("rtl/"):
            entry = os.path.join(rtl_root, entry)
        elif entry.startswith("tb/"):
            entry = os.path.join(ROOT, entry)
        lines.append(entry)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(work, threads, timeout):
    bench_list(work, os.path.join(work, "bench.f"))
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "--timescale", "1ns/1ps",
               "--top-module", "sge_tb", "-Mdir", os.path.join(work, "obj"), "-f", os.path.join(work, "bench.f")]
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0 and os.path.exists(os.path.join(work, "obj", "Vsge_tb"))


def bench_result(returncode, output):
    """pass, or fail with the bench's first message."""
    if returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output:
        return "pass", ""
    for line in output.splitlines():
        if "BENCH FAIL" in line or "%Error" in line or "Assertion" in line:
            return "fail", line.strip()
    return "fail", f"exit {returncode}, no BENCH PASS"


def run_bench(work, test, timeout):
    binary = os.path.join(work, "obj", "Vsge_tb")
    try:
        result = subprocess.run([binary, f"+test={test}", f"+period_ns={PERIOD_NS}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", f"no end after {timeout} s"
    with open(os.path.join(work, f"run_{test}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return bench_result(result.returncode, result.stdout + result.stderr)


def run_unit(work, timeout):
    """The decode's unit bench on a copy, through the project's simulator wrapper."""
    filelist = os.path.join(work, "unit.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join([os.path.join(work, path) for path in UNIT_FILES] + [UNIT_BENCH]) + "\n")
    log = os.path.join(work, "unit.log")
    try:
        result = subprocess.run([SIMULATE, log, filelist, "direction_take", "x"], cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", f"no end after {timeout} s"
    output = open(log).read() if os.path.exists(log) else ""
    if result.returncode == 0 and "UNIT PASS" in output:
        return "pass", ""
    for line in output.splitlines():
        if "UNIT FAIL" in line or "rror" in line:
            return "fail", line.strip()
    return "fail", f"exit {result.returncode}, no UNIT PASS"


def runs_for(mutant, all_runs):
    if mutant.released or all_runs:
        return [DIRECTION_RUN] + RELEASED_RUNS
    return [DIRECTION_RUN]


def verdict(results):
    """killed, survived or error, with the runs that killed it."""
    if results is None:
        return "error", []
    killers = [test for test, (status, _) in results.items() if status != "pass"]
    return ("killed" if killers else "survived"), killers


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "source_dir"),
                        help="patched copy of the sources (holds rtl/)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutate_direction"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one build or run")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="run these mutants alone")
    parser.add_argument("--probes", action="store_true", help="run the equivalent mutants, which must survive")
    parser.add_argument("--all-runs", action="store_true", help="every run for every mutant")
    args = parser.parse_args()

    for needed in (os.path.join(args.source, "rtl"), os.path.join(CASES, DIRECTION_RUN, "meta.hex"), PATCH):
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

    # Unmutated copy
    start = time.time()
    base = os.path.join(args.work, "base")
    mutate(args.source, base, Mutant("base", "", ()), added)
    if not build(base, args.threads, args.timeout):
        print(f"the unmutated copy does not build, see {base}/build.log")
        return 2
    failing = []
    for test in [DIRECTION_RUN] + RELEASED_RUNS:
        status, message = run_bench(base, test, args.timeout)
        if status != "pass":
            failing.append(f"{test} ({message})")
    if failing:
        print(f"the unmutated copy fails: {', '.join(failing)}")
        return 2
    status, message = run_unit(base, args.timeout)
    if status != "pass":
        print(f"the unmutated copy fails the unit bench: {message}")
        return 2
    print(f"unmutated copy: {len(RELEASED_RUNS) + 1} runs and the unit bench pass ({time.time() - start:.0f} s)")

    # Mutants
    rows = [("mutant", "change", "runs", "result", "killed by", "first message or reason")]
    outcome = {}
    for mutant in mutants:
        start = time.time()
        work = os.path.join(args.work, mutant.name)
        try:
            mutate(args.source, work, mutant, added)
        except ValueError as error:
            print(f"{mutant.name}: {error}")
            outcome[mutant.name] = "error"
            rows.append((mutant.name, mutant.change, "-", "error", "-", str(error)))
            continue
        results = None
        if build(work, args.threads, args.timeout):
            results = {test: run_bench(work, test, args.timeout) for test in runs_for(mutant, args.all_runs)}
            if mutant.unit:
                results["unit"] = run_unit(work, args.timeout)
        result, killers = verdict(results)
        outcome[mutant.name] = result
        if results is None:
            message = "build failed"
        elif killers:
            message = results[killers[0]][1][:70]
        else:
            message = mutant.reason or "reason not known"
        runs = "-" if results is None else ("all" if len(results) > 2 else "+".join(results))
        rows.append((mutant.name, mutant.change, runs, result, " ".join(killers) or "-", message))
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

#!/usr/bin/env python3
"""Checks of the hand-off views.

inputs   every layout file that the hand-off copies must be one that the
         sign-off run read, so that the run's parasitics belong to it: the
         file's SHA-256 must be among the run's inputs. Seen to fail on a
         report that lists another hash (tests/test_check_handoff.py).
outputs  every hand-off file of every level exists, is not empty and opens
         as its format does. Every SDC holds SDC commands alone, with no
         source, /opt or environment reference, and reads back in OpenSTA
         at each corner, with the level's netlist and libraries, without an
         error or a warning. Seen to fail on a missing file, an empty one, an
         SDC that sources a file, one that names a port that does not exist
         and one whose driving cell names the slow library alone
         (tests/test_check_handoff.py).
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")

# Commands that write_sdc gives for these designs. Anything else (Tcl
# control, variables, procedures) means the file was not resolved.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_drive",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_multicycle_path",
    "set_false_path", "set_max_delay", "set_min_delay", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
# Each pattern is searched in the whole line, or only outside braces, where
# object names stand.
FORBIDDEN = [(re.compile(r"\bsource\b"), "source", False), (re.compile(r"/opt\b"), "/opt", True),
             (re.compile(r"env\(|getenv"), "environment", True), (re.compile(r"\benv\b"), "environment", False)]


def level_files(level):
    files = [(f"{level}.gds", "gds"), (f"{level}.lef", "lef")]
    files += [(f"{level}_{view}.lib", "lib") for view in CORNERS.values()]
    files += [(f"{level}.v", "verilog")]
    files += [(f"{level}_{corner}.spef", "spef") for corner in CORNERS]
    files += [(f"{level}_{mode}.sdc", "sdc") for mode in MODES]
    return files


def format_fault(path, kind, level):
    """Returns what is wrong with the file's opening, or None."""
    with open(path, "rb") as handle:
        head = handle.read(1 << 20)
    text = head.decode("latin-1")
    if kind == "gds":
        return None if head[:4] == b"\x00\x06\x00\x02" else "no GDS header record"
    if kind == "lef":
        return None if re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M) else f"no MACRO {level}"
    if kind == "lib":
        if not re.search(r"^\s*library\s*\(", text, re.M):
            return "no library group"
        return None if re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text) else f"no cell {level}"
    if kind == "verilog":
        return None if re.search(rf"^\s*module\s+{re.escape(level)}\b", text, re.M) else f"no module {level}"
    if kind == "spef":
        if not text.startswith("*SPEF"):
            return "no *SPEF header"
        return None if f'*DESIGN "{level}"' in text else f"design is not {level}"
    return None


def plain_faults(path):
    """Lines of an SDC that are not plain SDC commands."""
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.strip()
        if not words or words.startswith("#"):
            continue
        outside = re.sub(r"\{[^{}]*\}", "{}", words)
        for pattern, name, whole in FORBIDDEN:
            if pattern.search(words if whole else outside):
                faults.append(f"line {number}: {name} reference: {words[:80]}")
        if re.search(r"\$", outside):
            faults.append(f"line {number}: variable: {words[:80]}")
        command = words.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number}: '{command}' is not a plain SDC command")
    return faults


def instantiated(netlist, others):
    with open(netlist) as handle:
        text = handle.read()
    return [other for other in others if re.search(rf"^\s*{re.escape(other)}\s+\S+\s*\(", text, re.M)]


def read_back(sta, script_path, libs, netlist, level, sdc):
    """One OpenSTA run; returns (good, text)."""
    with open(script_path, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty {{{os.path.abspath(lib)}}}\n")
        handle.write(f"read_verilog {{{os.path.abspath(netlist)}}}\n")
        handle.write(f"link_design {level}\n")
        handle.write("puts HANDOFF-SDC\n")
        handle.write(f"if {{[catch {{read_sdc {{{os.path.abspath(sdc)}}}}} message]}} {{\n"
                     "  puts \"HANDOFF-SDC-ERROR $message\"\n  exit 1\n}\n")
        handle.write("set periods [lmap clock [all_clocks] {format %.1f [get_property $clock period]}]\n")
        handle.write("puts \"HANDOFF-CLOCKS [llength $periods] [join [concat $periods] ,]\"\n")
    log = script_path[:-4] + ".log"
    try:
        result = subprocess.run(sta + [script_path], capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = str(error), -1
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    if "HANDOFF-SDC" not in lines:
        return False, f"design did not load (status {status}), see {log}"
    after = lines[lines.index("HANDOFF-SDC") + 1:]
    faults = [line for line in after if re.match(r"(Warning|Error)\b|\[(WARNING|ERROR)", line)
              or line.startswith("HANDOFF-SDC-ERROR")]
    clocks = [line.split()[1:] for line in after if line.startswith("HANDOFF-CLOCKS")]
    if faults:
        return False, "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
    if status != 0 or not clocks:
        return False, f"the timer ended with status {status}, see {log}"
    if clocks[0][0] == "0":
        return False, "no clock defined"
    return True, f"clock periods {clocks[0][1]}"


def check_outputs(args, check):
    sta = args.sta.split()
    libs = {"SS": args.libs_ss, "TT": args.libs_tt, "FF": args.libs_ff}
    scratch = os.path.join(args.dir, "readback")
    os.makedirs(scratch, exist_ok=True)
    runs = []
    for level in args.levels:
        folder = os.path.join(args.dir, level)
        present = True
        for name, kind in level_files(level):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                check(False, f"{level}/{name}: missing")
                present = False
                continue
            if os.path.getsize(path) == 0:
                check(False, f"{level}/{name}: empty")
                present = False
                continue
            fault = format_fault(path, kind, level)
            check(fault is None, f"{level}/{name}: {fault or 'present, ' + format(os.path.getsize(path), ',') + ' bytes'}")
            if fault:
                present = False
            if kind == "sdc":
                faults = plain_faults(path)
                check(not faults, f"{level}/{name}: " + ("plain SDC" if not faults else
                      "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")))
                present = present and not faults
        if not present:
            continue
        netlist = os.path.join(folder, f"{level}.v")
        blocks = instantiated(netlist, [other for other in args.levels if other != level])
        for corner, view in CORNERS.items():
            block_libs = [os.path.join(args.dir, block, f"{block}_{view}.lib") for block in blocks]
            for mode in MODES:
                sdc = os.path.join(folder, f"{level}_{mode}.sdc")
                script = os.path.join(scratch, f"{level}_{mode}_{corner}.tcl")
                runs.append((f"{level}/{level}_{mode}.sdc at {corner}",
                                 (sta, script, libs[corner] + block_libs, netlist, level, sdc)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda run: read_back(*run[1]), runs))
    for (label, _), (good, text) in zip(runs, results):
        check(good, f"{label}: " + ("reads back, " if good else "") + text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(args, check):
    for report, *files in args.run:
        try:
            with open(report) as handle:
                read = set(json.load(handle).get("inputs", {}).values())
        except (OSError, ValueError) as error:
            check(False, f"{report}: {error}")
            continue
        for path in files:
            if not os.path.isfile(path):
                check(False, f"{path}: missing")
                continue
            good = sha256(path) in read
            check(good, f"{path}: " + (f"read by the sign-off run of {report}" if good else
                  f"not read by the sign-off run of {report}, so its parasitics belong to another layout"))


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def last_line(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return "no report"
    return lines[-1] if lines else "empty report"


def write_table(args):
    """The hand-off folder's README: files, inputs, checks and clock arrival."""
    out = ["Hand-off views", "==============", "",
           "Written by ``make handoff``. Each revision holds a folder for every level.", ""]
    reasons = dict(note.split("=", 1) for note in args.missing)
    for revision in args.revisions:
        folder = os.path.join(args.dir, revision)
        out += [f"{revision} MHz", "-" * (len(revision) + 4), ""]
        if not os.path.isfile(os.path.join(folder, "check.rpt")):
            out += [f"Not built: {reasons.get(revision, 'make handoff REVISION=' + revision + ' was not run')}.", ""]
            continue
        rows = []
        for level in args.levels:
            for name, kind in level_files(level):
                path = os.path.join(folder, level, name)
                size = format(os.path.getsize(path), ",") if os.path.isfile(path) else "missing"
                rows.append((level, name, size))
        out += simple_table(("level", "file", "bytes"), rows)
        out += [f"Inputs ({last_line(os.path.join(folder, 'inputs.rpt'))}):", ""]
        try:
            with open(os.path.join(folder, "inputs.rpt")) as handle:
                out += ["    " + line for line in handle.read().splitlines() if line.startswith(("PASS", "FAIL"))]
        except OSError:
            out += ["    no input report"]
        out += ["", f"Files and read-back: {last_line(os.path.join(folder, 'check.rpt'))}.", ""]
        rows = []
        for level in args.levels:
            figures = {}
            try:
                with open(os.path.join(folder, "work", level, "clock_func.txt")) as handle:
                    for line in handle:
                        corner, pin, value = line.split()
                        figures.setdefault(pin, {})[corner] = value
            except (OSError, ValueError):
                figures = {"(no figures)": {}}
            for pin, values in figures.items():
                rows.append((level, pin, *(values.get(corner, "-") for corner in CORNERS)))
        out += ["Clock arrival in ps after the clk port, midway between early and late, at each corner.",
                "The first row of a level is the mean over its own registers, which the port budgets count",
                "from, the second the register that its SDC names in their place, and any further rows the",
                "clock pins of its partitions.", ""]
        out += simple_table(("level", "pins", *CORNERS), rows)
    print("\n".join(out).rstrip())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--run", nargs="+", action="append", required=True, metavar="FILE",
                        help="a sign-off run's report.json, then the layout files that it must have read")
    outputs = commands.add_parser("outputs")
    outputs.add_argument("--dir", required=True, help="the revision's hand-off folder")
    outputs.add_argument("--levels", nargs="+", required=True)
    for corner in CORNERS:
        outputs.add_argument(f"--libs-{corner.lower()}", nargs="+", required=True)
    outputs.add_argument("--sta", default="sta -no_init -no_splash -exit")
    outputs.add_argument("--jobs", type=int, default=1)
    table = commands.add_parser("table")
    table.add_argument("--dir", required=True, help="the hand-off folder")
    table.add_argument("--levels", nargs="+", required=True)
    table.add_argument("--revisions", nargs="+", required=True)
    table.add_argument("--missing", nargs="*", default=[], metavar="REVISION=REASON",
                        help="why a revision may be missing")
    args = parser.parse_args()

    if args.command == "table":
        write_table(args)
        return 0

    passed = failed = 0

    def check(good, text):
        nonlocal passed, failed
        print(("PASS " if good else "FAIL ") + text, flush=True)
        passed += bool(good)
        failed += not good

    if args.command == "inputs":
        check_inputs(args, check)
    else:
        check_outputs(args, check)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

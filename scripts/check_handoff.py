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
         (tests/test_check_handoff.py). Every level's LEF blocks each routing
         layer up to the level's top routing layer, and each layer of its
         power grid above that, over the whole outline: the area left free
         outside the signal pin windows (the pin grown by the margins of
         flow/abstract_lef.tcl) and, on the grid layers, outside the
         level's own supply pin shapes must be exactly 0. Seen to fail on a
         LEF with a gap, one with no obstruction on a layer and one that
         does not parse (tests/test_check_handoff.py), and on release 1.0's
         top LEF, whose M7 to M9 were the stock merged shapes, with
         59,668 um^2 free on M7.
"""

import argparse
import concurrent.futures
import decimal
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

# LEF coordinates are read in whole units of 10 pm, so that areas add up
# exactly and a sliver between two obstructions is not lost to rounding.
LEF_UNITS = 100000
# A signal pin's window reaches this far across the edge, and one spacing
# of its layer along it, as pin_depth in flow/abstract_lef.tcl.
WINDOW_DEPTH = "0.048"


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


class LefError(ValueError):
    pass


def lef_units(text):
    try:
        value = decimal.Decimal(text) * LEF_UNITS
    except decimal.InvalidOperation:
        raise LefError(f"'{text}' is not a number") from None
    if value != value.to_integral_value():
        raise LefError(f"{text} is finer than the check's grid")
    return int(value)


def microns(value, power=1):
    return format((decimal.Decimal(value) / LEF_UNITS ** power).normalize(), "f")


def routing_layers(path):
    """Routing layers of a technology LEF, bottom up, with their spacing."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", text))
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"\bTYPE\s+ROUTING\s*;", body):
            spacing = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)
            layers[name] = lef_units(spacing.group(1)) if spacing else None
    if not layers:
        raise LefError(f"no routing layer in {path}")
    return layers


def macro_shapes(path, level):
    """Size, pin shapes (use, layer, box) and obstructions by layer of a LEF macro."""
    with open(path, encoding="latin-1") as handle:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", handle.read()))
    starts = [index for index in range(len(tokens) - 1) if tokens[index:index + 2] == ["MACRO", level]]
    if not starts:
        raise LefError(f"no MACRO {level}")
    position = starts[0] + 2

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise LefError(f"MACRO {level} ends early") from None
        words = tokens[position:end]
        position = end + 1
        return words

    def geometry():
        nonlocal position
        layer = None
        boxes = []
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if layer is None or len(values) != 4:
                    raise LefError(f"RECT {' '.join(values)} is not read")
                x0, y0, x1, y1 = map(lef_units, values)
                boxes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                raise LefError(f"{words[0]} shapes are not read")
        position += 1
        return boxes

    size = None
    pins = []
    obstructions = {}
    while tokens[position] != "END":
        if tokens[position] == "PIN":
            position += 2
            use = "SIGNAL"
            shapes = []
            while tokens[position] != "END":
                if tokens[position] == "PORT":
                    position += 1
                    shapes += geometry()
                    continue
                words = statement()
                if words[0] == "USE":
                    use = words[1]
            position += 2
            pins += [(use, layer, box) for layer, box in shapes]
        elif tokens[position] == "OBS":
            position += 1
            for layer, box in geometry():
                obstructions.setdefault(layer, []).append(box)
        else:
            words = statement()
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (lef_units(words[1]), lef_units(words[3]))
            elif words[0] == "ORIGIN" and any(lef_units(value) for value in words[1:]):
                raise LefError("the macro's ORIGIN is not 0 0")
    if tokens[position + 1] != level:
        raise LefError(f"MACRO {level} ends as {tokens[position + 1]}")
    if size is None:
        raise LefError("no SIZE")
    return size, pins, obstructions


def signal_window(box, width, height, spacing, depth):
    x0, y0, x1, y1 = box
    if x0 <= 0 or x1 >= width:
        return (x0 - depth, y0 - spacing, x1 + depth, y1 + spacing)
    if y0 <= 0 or y1 >= height:
        return (x0 - spacing, y0 - depth, x1 + spacing, y1 + depth)
    return None


def free_area(width, height, boxes):
    """Area of the outline outside every box, and the lower left corner of a free spot."""
    clipped = sorted((max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)) for x0, y0, x1, y1 in boxes)
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({0, width, *(box[0] for box in clipped), *(box[2] for box in clipped)})
    free = 0
    spot = None
    active = []
    following = 0
    for left, right in zip(edges, edges[1:]):
        while following < len(clipped) and clipped[following][0] <= left:
            active.append(clipped[following])
            following += 1
        active = [box for box in active if box[2] > left]
        y = 0
        gaps = 0
        for _, bottom, _, top in sorted(active, key=lambda box: box[1]):
            if bottom > y:
                gaps += bottom - y
                spot = spot or (left, y)
            y = max(y, top)
        if y < height:
            gaps += height - y
            spot = spot or (left, y)
        free += (right - left) * gaps
    return free, spot


def check_blocking(path, label, level, layers, check):
    """Free area on every layer that the level's LEF must block. layers holds
    the technology's routing layers, then the top and grid layers by level."""
    tech, tops, grids = layers
    if isinstance(tech, str):
        check(False, f"{label}: {tech}")
        return
    if level not in tops or level not in grids:
        check(False, f"{label}: no top routing layer or no grid layers given for {level}")
        return
    names = list(tech)
    unknown = [layer for layer in [tops[level], *grids[level]] if layer not in tech]
    if unknown:
        check(False, f"{label}: {', '.join(unknown)} not among the routing layers of the technology LEF")
        return
    top = names.index(tops[level])
    routing = names[:top + 1]
    grid = [layer for layer in names[top + 1:] if layer in grids[level]]
    try:
        (width, height), pins, obstructions = macro_shapes(path, level)
    except IndexError:
        check(False, f"{label}: cannot be read (MACRO {level} ends early)")
        return
    except (OSError, ValueError) as error:
        check(False, f"{label}: cannot be read ({error})")
        return
    depth = lef_units(WINDOW_DEPTH)
    for layer in routing + grid:
        windows = []
        faults = []
        for use, pin_layer, box in pins:
            if pin_layer != layer:
                continue
            if use == "SIGNAL":
                if tech[layer] is None:
                    faults.append(f"no SPACING of {layer} in the technology LEF")
                    break
                window = signal_window(box, width, height, tech[layer], depth)
                if window is None:
                    faults.append(f"the pin at ({microns(box[0])}, {microns(box[1])}) lies off the edge")
                windows.append(window)
            elif use in ("POWER", "GROUND") and layer in grid:
                windows.append(box)
        if faults:
            check(False, f"{label} {layer}: " + "; ".join(faults[:3]))
            continue
        if layer not in obstructions:
            check(False, f"{label} {layer}: no obstruction")
            continue
        free, spot = free_area(width, height, obstructions[layer] + windows)
        kind = "supply pin shapes" if layer in grid else "signal pin windows"
        text = f"{label} {layer}: free area {microns(free, 2)} um^2 outside {len(windows)} {kind}"
        if free:
            text += f", first at ({microns(spot[0])}, {microns(spot[1])})"
        check(free == 0, text)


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
    try:
        tech = routing_layers(args.tech_lef)
    except (OSError, ValueError) as error:
        tech = f"technology LEF cannot be read ({error})"
    layers = (tech, dict(args.top_layer), {level: names for level, *names in args.grid_layers})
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
            elif kind == "lef":
                check_blocking(path, f"{level}/{name}", level, layers, check)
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
        title = f"{revision} MHz" if revision.isdigit() else f"Revision {revision}"
        out += [title, "-" * len(title), ""]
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
    outputs.add_argument("--tech-lef", required=True, help="the technology LEF, for the routing layers' order and spacing")
    outputs.add_argument("--top-layer", nargs=2, action="append", default=[], metavar=("LEVEL", "LAYER"),
                         help="a level and its top routing layer")
    outputs.add_argument("--grid-layers", nargs="+", action="append", default=[], metavar="WORD",
                         help="a level, then the layers of its power grid")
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

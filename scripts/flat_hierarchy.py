#!/usr/bin/env python3
"""Flat paths of the top, timed again in the hierarchy as sign-off times the top and each partition."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from check_timing import corner_libs

VIEW_ROLE = {"SS": "slow", "FF": "fast"}
GROUPS = [
    ("edges", "clock edges"),
    ("launch_clock", "launch clock at the top"),
    ("launch_partition", "partition, launch side (flat: its clock tree, clock to Q and logic; hierarchy: the view arc)"),
    ("input_budget", "input port budget"),
    ("top", "top cells and wires"),
    ("boundary", "wires across a partition pin (flat: both sides of the pin; hierarchy: the top side)"),
    ("capture_partition", "partition, capture side (flat: logic, clock tree and check; hierarchy: the view check)"),
    ("capture_clock", "capture clock or port reference clock"),
    ("crpr", "clock reconvergence pessimism removal"),
    ("uncertainty", "clock uncertainty"),
    ("check", "setup or hold time at the top"),
    ("output_budget", "output port budget"),
]
SHORT = {"edges": "edge", "launch_clock": "L clk", "launch_partition": "L part", "input_budget": "in bud",
         "top": "top", "boundary": "pin wire", "capture_partition": "C part", "capture_clock": "C clk",
         "crpr": "CRPR", "uncertainty": "unc", "check": "check", "output_budget": "out bud"}

# Kinds of path
# The search is -from, -to or -through the pins of the owner's cells (SRAMs,
# clock gates or partition instances). A kind's side is the partition segment
# that the partition's own sign-off reads on a path across a partition pin.
KINDS = [
    ("sram_output", "SRAM clock to data out", "from", "macro", "clk", "launch"),
    ("sram_address", "SRAM address", "to", "macro", "addr_in*", "capture"),
    ("sram_data", "SRAM data in", "to", "macro", "wd_in*", "capture"),
    ("gate_enable", "clock-gate enable", "to", "gate", "ENA", "capture"),
    ("partition_input", "partition input", "through", "partition", "input", "capture"),
    ("partition_output", "partition output", "through", "partition", "output", "launch"),
]
KIND_TEXT = {kind[0]: kind[1] for kind in KINDS}
KIND_SIDE = {kind[0]: kind[5] for kind in KINDS}

# Report lines
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
TOTAL = re.compile(r"^\s*-?\d+\.\d+\s+data (arrival|required) time$")
POINT = re.compile(r"^(Startpoint|Endpoint): \S+( \([^()]*\))?$")
LAYOUT = [re.compile(pattern) for pattern in (
    r"^$", r"^-+$", r"^\s*Delay\s+Time\s+Description$", r"^Path (Group|Type): \S+$", r"^\s+\([^()]*\)$")]
SAME_PS = 0.05


def partition_of(pin, partitions):
    for instance in partitions:
        if pin.startswith(instance + "/"):
            return instance
    return ""


def stages(text, check, start, end, partitions):
    """Slack share of each stage group, from a full_clock_expanded report with input pins."""
    sign_arrival = -1 if check == "setup" else 1
    shares = {key: 0.0 for key, _ in GROUPS}
    slack = None
    section = 0
    clock_done = False
    previous = ""
    crossed = False
    points = 0
    start_partition = partition_of(start, partitions)
    end_partition = partition_of(end, partitions)
    for line in text.splitlines():
        line = line.rstrip()
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
            continue
        found = LINE.match(line)
        if not found:
            total = TOTAL.match(line)
            if total and total.group(1) == "arrival":
                section = 2
            elif POINT.match(line):
                points += 1
            elif not total and not any(pattern.match(line) for pattern in LAYOUT):
                raise ValueError(f"unparsed report line '{line.strip()}'")
            continue
        delay, description = float(found.group(1)), found.group(3).strip()
        pin = description.split()[0]
        inside = partition_of(pin, partitions)
        # A wire into or out of a partition counts at the top in the clock
        # tree, and apart in the data path.
        changed = previous != "" and partition_of(previous, partitions) != inside
        if description.startswith("clock ") and description.endswith("edge)"):
            section = max(section, 1)
            previous = ""
            group = "edges"
        elif description.startswith("clock source latency") or description.startswith("clock network delay"):
            group = "launch_clock" if section == 1 else "capture_clock"
        elif section == 1 and description == "input external delay":
            group = "input_budget"
            clock_done = True
            previous = ""
        elif section == 1 and not clock_done:
            group = "launch_partition" if inside and inside == start_partition and not changed else "launch_clock"
            clock_done = pin == start or pin.startswith(start + "/")
            previous = pin
        elif section == 1:
            if changed:
                group = "boundary"
                crossed = True
            elif inside:
                group = "capture_partition" if crossed else "launch_partition"
            else:
                group = "top"
            previous = pin
        elif description == "clock uncertainty":
            group = "uncertainty"
        elif description == "clock reconvergence pessimism":
            group = "crpr"
        elif description.startswith("library setup time") or description.startswith("library hold time"):
            group = "capture_partition" if end_partition else "check"
        elif description == "output external delay":
            group = "output_budget"
        elif description.startswith("data required time"):
            continue
        else:
            group = "capture_partition" if inside and inside == end_partition and not changed else "capture_clock"
            previous = pin
        sign = sign_arrival if section == 1 else -sign_arrival
        shares[group] += sign * delay
    if points != 2:
        raise ValueError(f"{points // 2} paths in the report, not one")
    if slack is None or section != 2:
        raise ValueError("no slack in the report")
    if abs(sum(shares.values()) - slack) > 0.1:
        raise ValueError(f"stages add up to {sum(shares.values()):.2f} ps, the report gives {slack:.2f} ps")
    return shares, slack


def run_session(name, out_dir, command, settings):
    log = os.path.join(out_dir, f"{name}.log")
    env = dict(os.environ)
    env.update({key: " ".join(value) if isinstance(value, list) else str(value) for key, value in settings.items()})
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + ["scripts/flat_hierarchy.tcl"], stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    found = {"PATH": {}, "GROUP": [], "PARTITION": {}}
    reports = {}
    label, body = None, []
    with open(log) as handle:
        for line in handle:
            if label:
                if line.startswith("END REPORT"):
                    reports[label] = "".join(body)
                    label = None
                else:
                    body.append(line)
            elif line.startswith("REPORT "):
                label, body = tuple(line.split()[1:3]), []
            elif line.startswith("PATH "):
                words = line.split(None, 2)
                found["PATH"][words[1]] = words[2].strip()
            elif line.startswith("GROUP "):
                found["GROUP"].append(tuple(line.split()[1:]))
            elif line.startswith("PARTITION "):
                words = line.split()
                found["PARTITION"][words[1]] = words[2]
    return status, log, found, reports


def tcl_words(text):
    """Splits a Tcl list of plain words and braced groups, as the session prints them."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
    if word:
        words.append(word)
    return words


def tcl_quote(word):
    return "{" + word + "}"


def tcl_request(label, start, throughs, end):
    return "{" + " ".join([label, tcl_quote(start), "{" + " ".join(tcl_quote(pin) for pin in throughs) + "}", tcl_quote(end)]) + "}"


def local(name, instance):
    return name[len(instance) + 1:]


def split_pairs(items):
    return dict(item.split("=", 1) for item in items if "=" in item)


class Path:
    """One flat path, and where the hierarchy times it again."""

    def __init__(self, check, label, start, end, boundary, partitions, types):
        self.check = check
        self.label = label
        self.kind, _, self.group = label.partition(".")
        self.start, self.end, self.boundary = start, end, boundary
        self.name = f"{check} {label}"
        start_partition = partition_of(start, partitions)
        end_partition = partition_of(end, partitions)

        # Top's reading
        # A register inside a partition launches from the view's clock pin, and
        # a path into a partition ends at the partition pin. A path that stays
        # inside one partition has no counterpart at the top.
        self.top = None
        if boundary or not (start_partition or end_partition):
            top_from = f"{start_partition}/clk" if start_partition else start
            top_to = boundary[-1] if end_partition else end
            self.top = (top_from, boundary[:-1] if end_partition else boundary, top_to)

        # Partition's own reading
        # A path inside a partition is timed whole. Across a partition pin, the
        # segment on the kind's side runs to or from the partition's port, whose
        # budget stands for the rest of the path. One of the five worst paths
        # gets a partition reading only where it stays inside.
        self.part = None
        side = KIND_SIDE.get(self.kind)
        if start_partition and start_partition == end_partition and not boundary:
            self.part = (types[start_partition], local(start, start_partition), local(end, start_partition))
        elif side == "launch" and start_partition and boundary:
            self.part = (types[start_partition], local(start, start_partition), local(boundary[0], start_partition))
        elif side == "capture" and end_partition and boundary:
            self.part = (types[end_partition], local(boundary[-1], end_partition), local(end, end_partition))

        self.flat = self.flat_bare = None
        self.top_readings = {}
        self.part_readings = {}


def cell(value, width=9):
    return f" {value:{width}.1f}" if value is not None else f" {'-':>{width}}"


def difference(value, flat, width=9):
    return f" {value - flat:+{width}.1f}" if value is not None else f" {'-':>{width}}"


def verdict(name, reading, flat):
    if reading is None:
        return None
    if abs(reading - flat) < SAME_PS:
        return f"{name} equals flat"
    more, less = (name, "flat") if reading < flat else ("flat", name)
    return f"{more} more pessimistic than {less} by {abs(reading - flat):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True, help="partitions' and top's routed netlists")
    parser.add_argument("--spef", nargs="+", required=True, metavar="INSTANCE=FILE", help="FILE may hold {corner}")
    parser.add_argument("--top", default="sge")
    parser.add_argument("--top-def", required=True, help="the top's routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and partition LEFs")
    parser.add_argument("--timers", nargs="+", default=[], metavar="NAME=COMMAND",
                        help="timers of the hierarchical sessions; the layout tool's (CHECK_PNR) when none")
    parser.add_argument("--views", nargs="+", required=True, help="partition views, with {role} for slow or fast")
    parser.add_argument("--sdc", required=True, help="the mode file of the top's sign-off")
    parser.add_argument("--part-netlists", nargs="+", required=True, metavar="PARTITION=FILE",
                        help="each partition's routed netlist, by module name")
    parser.add_argument("--part-spef", nargs="+", required=True, metavar="PARTITION=FILE",
                        help="each partition's sign-off extraction, FILE may hold {corner}")
    parser.add_argument("--part-sdc", nargs="+", required=True, metavar="PARTITION=FILE",
                        help="the func mode file of each partition's sign-off")
    parser.add_argument("--part-lefs", nargs="+", required=True, help="technology, cell and SRAM LEFs of the partitions")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--gates", default="ICG*", help="clock-gate cells")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    passed = failed = 0

    def check(good, text):
        nonlocal passed, failed
        print(("PASS " if good else "FAIL ") + text)
        passed += good
        failed += not good

    # Inputs
    for option in ("part_netlists", "part_spef", "part_sdc"):
        for item in getattr(args, option):
            if "=" not in item:
                check(False, f"--{option.replace('_', '-')} takes PARTITION=FILE, not {item}")
    part_netlists = split_pairs(args.part_netlists)
    part_spef = split_pairs(args.part_spef)
    part_sdc = split_pairs(args.part_sdc)
    for part in sorted(set(part_netlists) | set(part_spef) | set(part_sdc)):
        for option, given in (("--part-netlists", part_netlists), ("--part-spef", part_spef), ("--part-sdc", part_sdc)):
            if part not in given:
                check(False, f"{option} names nothing for {part}")
    top_spef = [item for item in args.spef if item.startswith("=")]
    if len(top_spef) != 1:
        check(False, "--spef names no parasitics of the top (=FILE)")
    for corner in VIEW_ROLE:
        files = [item.split("=", 1)[1].replace("{corner}", corner) for item in args.spef]
        files += [path.replace("{corner}", corner) for path in part_spef.values()]
        files += [view.replace("{role}", VIEW_ROLE[corner]) for view in args.views]
        for path in files:
            if not os.path.exists(path):
                check(False, f"missing {path}")
    for path in args.netlists + args.lefs + args.part_lefs + [args.top_def, args.sdc] + list(part_netlists.values()) + list(part_sdc.values()):
        if not os.path.exists(path):
            check(False, f"missing {path}")
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    layout_timer = os.environ.get("CHECK_PNR", "openroad -exit -no_init")
    timers = dict(item.split("=", 1) for item in args.timers) or {"layout": layout_timer}
    kinds = " ".join("{" + " ".join((kind[0], *kind[2:5])) + "}" for kind in KINDS)
    paths = []
    for check_kind, corner in (("setup", "SS"), ("hold", "FF")):
        libs = corner_libs(corner, args.macros)
        common = {"HIER_CHECK": check_kind, "HIER_MACROS": args.macros}
        top_common = {**common, "HIER_SDC": args.sdc, "HIER_TOP": args.top, "HIER_PARTITIONS": args.partitions}
        flat_status, flat_log, found, flat_reports = run_session(
            f"flat_{corner}", args.out, layout_timer,
            {**top_common, "HIER_SIDE": "flat", "HIER_NETLISTS": args.netlists, "HIER_LIBS": libs,
             "HIER_COUNT": args.count, "HIER_SPEF": [item.replace("{corner}", corner) for item in args.spef],
             "HIER_GATES": args.gates, "HIER_KINDS": kinds})
        worst = [label for label in found["PATH"] if label.isdigit()]
        if flat_status != 0 or len(worst) != args.count:
            check(False, f"flat {corner} session: status {flat_status}, {len(worst)} of {args.count} paths ({flat_log})")
            continue
        types = found["PARTITION"]
        missing_types = sorted(set(types.values()) - set(part_netlists))
        if missing_types:
            check(False, f"no netlist, extraction or SDC given for {' '.join(missing_types)}")
            continue

        # Kinds found
        groups = {}
        for words in found["GROUP"]:
            if len(words) != 3:
                check(False, f"flat {corner} session: GROUP line '{' '.join(words)}' not read ({flat_log})")
                continue
            groups.setdefault(words[0], []).append(words[1])
        for name, text, *_ in KINDS:
            if name not in groups:
                check(False, f"{check_kind} {corner}: no pins of kind {name} ({text}) in the design")
            for group in groups.get(name, []):
                if f"{name}.{group}" not in found["PATH"]:
                    check(False, f"{check_kind} {corner}: no path of kind {name} ({text}) in {group}")

        corner_paths = []
        for label, value in found["PATH"].items():
            words = tcl_words(value)
            if len(words) != 4:
                check(False, f"{check_kind} {label}: flat path line '{value}' not read")
                continue
            corner_paths.append(Path(check_kind, label, words[1], words[2], tcl_words(words[3]), args.partitions, types))

        # Top's sessions
        top_requests = [tcl_request(path.label, path.top[0], path.top[1], path.top[2]) for path in corner_paths if path.top]
        top_reports = {}
        for timer, command in timers.items():
            status, log, _, reports = run_session(
                f"hier_{timer}_{corner}", args.out, command,
                {**top_common, "HIER_SIDE": "hier", "HIER_LEFS": args.lefs, "HIER_DEF": args.top_def,
                 "HIER_LIBS": libs + [view.replace("{role}", VIEW_ROLE[corner]) for view in args.views],
                 "HIER_SPEF": [top_spef[0].replace("{corner}", corner)], "HIER_PATHS": " ".join(top_requests)})
            if status != 0:
                check(False, f"hierarchical {corner} session on {timer} ended with status {status} ({log})")
            top_reports[timer] = reports

        # Partitions' own sessions
        part_reports = {}
        for part in sorted({path.part[0] for path in corner_paths if path.part}):
            requests = [tcl_request(path.label, path.part[1], [], path.part[2])
                        for path in corner_paths if path.part and path.part[0] == part]
            for timer, command in timers.items():
                status, log, _, reports = run_session(
                    f"{part}_{timer}_{corner}", args.out, command,
                    {**common, "HIER_SIDE": "part", "HIER_TOP": part, "HIER_PARTITIONS": "", "HIER_LIBS": libs, "HIER_LEFS": args.part_lefs,
                     "HIER_NETLISTS": [part_netlists[part]], "HIER_SDC": part_sdc[part],
                     "HIER_SPEF": ["=" + part_spef[part].replace("{corner}", corner)], "HIER_PATHS": " ".join(requests)})
                if status != 0:
                    check(False, f"{part} {corner} session on {timer} ended with status {status} ({log})")
                part_reports[(part, timer)] = reports

        # Reports
        for path in corner_paths:
            try:
                path.flat = stages(flat_reports[(path.label, "derated")], check_kind, path.start, path.end, args.partitions)
                path.flat_bare = stages(flat_reports[(path.label, "underated")], check_kind, path.start, path.end, args.partitions)
            except (KeyError, ValueError) as error:
                check(False, f"{path.name}: flat report of {path.start} -> {path.end} not read: {error}")
                continue
            for timer in timers:
                if path.top:
                    top_from, _, top_to = path.top
                    try:
                        path.top_readings[timer] = (
                            stages(top_reports[timer][(path.label, "derated")], check_kind, top_from, top_to, args.partitions),
                            stages(top_reports[timer][(path.label, "underated")], check_kind, top_from, top_to, args.partitions))
                    except (KeyError, ValueError) as error:
                        check(False, f"{path.name}: report of {top_from} -> {top_to} on {timer} not read: {error}")
                if path.part:
                    part, part_from, part_to = path.part
                    try:
                        path.part_readings[timer] = stages(part_reports[(part, timer)][(path.label, "derated")],
                                                           check_kind, part_from, part_to, [])[1]
                    except (KeyError, ValueError) as error:
                        check(False, f"{path.name}: {part} report of {part_from} -> {part_to} on {timer} not read: {error}")
            paths.append(path)

    # Summary
    read = [path for path in paths if path.flat]
    worst = [path for path in read if path.kind.isdigit()]
    kinds_read = [path for path in read if not path.kind.isdigit()]
    header = "".join(f" {'top ' + timer:>13}" for timer in timers) + "".join(f" {'part ' + timer:>13}" for timer in timers)

    print(f"Flat paths against the hierarchy (ps), {args.count} worst setup paths at SS and hold paths at FF, func mode")
    print(f"{'path':<8} {'flat':>7}{header}  start -> end (partition pins)")
    for path in worst:
        cells = "".join(cell(path.top_readings[timer][0][1] if timer in path.top_readings else None, 13) for timer in timers)
        cells += "".join(cell(path.part_readings.get(timer), 13) for timer in timers)
        pins = " ".join(path.boundary) if path.boundary else "top only"
        if not path.top:
            pins = f"inside {partition_of(path.start, args.partitions)}"
        print(f"{path.name:<8} {path.flat[1]:7.1f}{cells}  {path.start} -> {path.end} ({pins})")

    print()
    print("Worst path of each kind against the hierarchy (ps), setup at SS and hold at FF, func mode")
    print("The top reads the partitions as views. A partition reads its own netlist, extraction and SDC, the whole")
    print("path where it stays inside, else the segment to or from its port, against that port's budget.")
    print(f"{'check':<6} {'kind':<17} {'group':<12} {'flat':>7}{header}  start -> end (partition pins)")
    for path in kinds_read:
        cells = "".join(cell(path.top_readings[timer][0][1] if timer in path.top_readings else None, 13) for timer in timers)
        cells += "".join(cell(path.part_readings.get(timer), 13) for timer in timers)
        pins = " ".join(path.boundary) if path.boundary else "inside" if path.part else "top only"
        print(f"{path.check:<6} {path.kind:<17} {path.group:<12} {path.flat[1]:7.1f}{cells}  {path.start} -> {path.end} ({pins})")
    print()
    print("Hierarchy less flat (ps); a negative figure is a more pessimistic hierarchy")
    print(f"{'check':<6} {'kind':<17} {'group':<12} {'':>7}{header}")
    for path in kinds_read:
        cells = "".join(difference(path.top_readings[timer][0][1], path.flat[1], 13) if timer in path.top_readings else cell(None, 13)
                        for timer in timers)
        cells += "".join(difference(path.part_readings[timer], path.flat[1], 13) if timer in path.part_readings else cell(None, 13)
                         for timer in timers)
        print(f"{path.check:<6} {path.kind:<17} {path.group:<12} {'':>7}{cells}")
    print()
    reference = "signoff" if "signoff" in timers else next(iter(timers))
    print(f"More pessimistic reading, on the {reference} timer")
    for path in kinds_read:
        top_reading = path.top_readings[reference][0][1] if reference in path.top_readings else None
        part_name = path.part[0] if path.part else ""
        sentences = [text for text in (verdict("top", top_reading, path.flat[1]),
                                       verdict(part_name, path.part_readings.get(reference), path.flat[1])) if text]
        print(f"  {path.check}, {KIND_TEXT[path.kind]}, {path.group}: {', '.join(sentences) or 'no hierarchical reading'}")

    print()
    print("Slack share of each stage (ps), with the derate's part in brackets, and each hierarchy minus flat")
    for key, text in GROUPS:
        print(f"  {SHORT[key]:<9} {text}")
    print(f"{'path':<36} {'side':<14}" + "".join(f" {SHORT[key]:>15}" for key, _ in GROUPS) + f" {'slack':>8}")
    for path in read:
        if not path.top_readings:
            continue
        sides = [("flat", path.flat, path.flat_bare)] + [(f"hier {timer}", value[0], value[1]) for timer, value in path.top_readings.items()]
        for side, (shares, slack), (bare, _) in sides:
            cells = "".join(f" {shares[key]:8.1f} ({shares[key] - bare[key]:4.1f})" for key, _ in GROUPS)
            print(f"{path.name:<36} {side:<14}{cells} {slack:8.1f}")
        for timer, ((shares, slack), (bare, _)) in path.top_readings.items():
            cells = "".join(f" {shares[key] - path.flat[0][key]:8.1f} ({(shares[key] - bare[key]) - (path.flat[0][key] - path.flat_bare[0][key]):4.1f})"
                            for key, _ in GROUPS)
            print(f"{path.name:<36} {'diff ' + timer:<14}{cells} {slack - path.flat[1]:8.1f}")

    print()
    check(len(worst) == 2 * args.count, f"{len(worst)} of {2 * args.count} worst flat paths read")
    for check_kind in ("setup", "hold"):
        for name, text, *_ in KINDS:
            rows = [path for path in kinds_read if path.check == check_kind and path.kind == name]
            complete = [path for path in rows if len(path.top_readings) == len(timers) * bool(path.top)
                        and len(path.part_readings) == len(timers) * bool(path.part) and (path.top or path.part)]
            check(bool(rows) and len(complete) == len(rows),
                  f"{check_kind} {text}: {len(complete)} of {len(rows)} worst paths read flat and in the hierarchy")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The worst flat paths of the top, timed again in the hierarchy as sign-off times it, stage by stage."""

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
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")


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
    start_partition = partition_of(start, partitions)
    end_partition = partition_of(end, partitions)
    for line in text.splitlines():
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
            continue
        found = LINE.match(line)
        if not found:
            if "data arrival time" in line:
                section = 2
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
    paths, reports = {}, {}
    label, body = None, []
    with open(log) as handle:
        for line in handle:
            if line.startswith("PATH "):
                words = line.split(None, 2)
                paths[words[1]] = words[2].strip()
            elif line.startswith("REPORT "):
                label, body = tuple(line.split()[1:3]), []
            elif line.startswith("END REPORT"):
                reports[label] = "".join(body)
                label = None
            elif label:
                body.append(line)
    return status, log, paths, reports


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
    parser.add_argument("--macros", nargs="*", default=[])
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
    top_spef = [item for item in args.spef if item.startswith("=")]
    if len(top_spef) != 1:
        check(False, "--spef names no parasitics of the top (=FILE)")
    for corner in VIEW_ROLE:
        files = [item.split("=", 1)[1].replace("{corner}", corner) for item in args.spef]
        files += [view.replace("{role}", VIEW_ROLE[corner]) for view in args.views]
        for path in files:
            if not os.path.exists(path):
                check(False, f"missing {path}")
    for path in args.netlists + args.lefs + [args.top_def, args.sdc]:
        if not os.path.exists(path):
            check(False, f"missing {path}")
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    layout_timer = os.environ.get("CHECK_PNR", "openroad -exit -no_init")
    timers = dict(item.split("=", 1) for item in args.timers) or {"layout": layout_timer}
    rows, details = [], []
    for check_kind, corner in (("setup", "SS"), ("hold", "FF")):
        common = {"HIER_CHECK": check_kind, "HIER_SDC": args.sdc, "HIER_TOP": args.top, "HIER_PARTITIONS": args.partitions}
        flat_status, flat_log, flat_paths, flat_reports = run_session(
            f"flat_{corner}", args.out, layout_timer,
            {**common, "HIER_SIDE": "flat", "HIER_NETLISTS": args.netlists, "HIER_LIBS": corner_libs(corner, args.macros),
             "HIER_COUNT": args.count, "HIER_SPEF": [item.replace("{corner}", corner) for item in args.spef]})
        if flat_status != 0 or len(flat_paths) != args.count:
            check(False, f"flat {corner} session: status {flat_status}, {len(flat_paths)} of {args.count} paths ({flat_log})")
            continue

        # Flat paths in the hierarchy's terms
        # A register inside a partition launches from the view's clock pin, and
        # a path into a partition ends at the partition pin. A path that stays
        # inside one partition has no counterpart.
        paths, requests = {}, []
        for index, value in flat_paths.items():
            slack, start, end, boundary = tcl_words(value)
            boundary = tcl_words(boundary)
            start_partition = partition_of(start, args.partitions)
            end_partition = partition_of(end, args.partitions)
            if (start_partition or end_partition) and not boundary:
                paths[index] = (start, end, boundary, None, None)
                continue
            hier_from = f"{start_partition}/clk" if start_partition else start
            hier_to = boundary[-1] if end_partition else end
            throughs = boundary[:-1] if end_partition else boundary
            paths[index] = (start, end, boundary, hier_from, hier_to)
            requests.append("{" + " ".join([index, tcl_quote(hier_from), "{" + " ".join(tcl_quote(pin) for pin in throughs) + "}",
                                            tcl_quote(hier_to)]) + "}")

        hier_reports = {}
        for timer, command in timers.items():
            status, log, _, reports = run_session(
                f"hier_{timer}_{corner}", args.out, command,
                {**common, "HIER_SIDE": "hier", "HIER_LEFS": args.lefs, "HIER_DEF": args.top_def,
                 "HIER_LIBS": corner_libs(corner, args.macros) + [view.replace("{role}", VIEW_ROLE[corner]) for view in args.views],
                 "HIER_SPEF": [top_spef[0].replace("{corner}", corner)], "HIER_PATHS": " ".join(requests)})
            if status != 0:
                check(False, f"hierarchical {corner} session on {timer} ended with status {status} ({log})")
            hier_reports[timer] = reports

        for index, (start, end, boundary, hier_from, hier_to) in paths.items():
            name = f"{check_kind} {index}"
            try:
                flat = stages(flat_reports[(index, "derated")], check_kind, start, end, args.partitions)
                flat_bare = stages(flat_reports[(index, "underated")], check_kind, start, end, args.partitions)
            except (KeyError, ValueError) as error:
                check(False, f"{name}: flat report of {start} -> {end} not read: {error}")
                continue
            hier = {}
            for timer in timers:
                if hier_from is None:
                    continue
                try:
                    hier[timer] = (stages(hier_reports[timer][(index, "derated")], check_kind, hier_from, hier_to, args.partitions),
                                   stages(hier_reports[timer][(index, "underated")], check_kind, hier_from, hier_to, args.partitions))
                except (KeyError, ValueError) as error:
                    check(False, f"{name}: report of {hier_from} -> {hier_to} on {timer} not read: {error}")
            pins = " ".join(boundary) if boundary else "top only"
            if hier_from is None:
                pins = f"inside {partition_of(start, args.partitions)}, timed by the partition's own sign-off"
            rows.append((name, start, end, flat[1], {timer: value[0][1] for timer, value in hier.items()}, pins))
            details.append((name, (flat, flat_bare), hier))

    # Summary
    print(f"Flat paths against the hierarchy (ps), {args.count} worst setup paths at SS and hold paths at FF, func mode")
    print(f"{'path':<8} {'flat':>7}" + "".join(f" {timer:>9}" for timer in timers) + "  start -> end (partition pins)")
    for name, start, end, flat_slack, hier_slacks, pins in rows:
        cells = "".join(f" {hier_slacks[timer]:9.1f}" if timer in hier_slacks else f" {'-':>9}" for timer in timers)
        print(f"{name:<8} {flat_slack:7.1f}{cells}  {start} -> {end} ({pins})")

    print()
    print("Slack share of each stage (ps), with the derate's part in brackets, and each hierarchy minus flat")
    for key, text in GROUPS:
        print(f"  {SHORT[key]:<9} {text}")
    print(f"{'path':<8} {'side':<14}" + "".join(f" {SHORT[key]:>15}" for key, _ in GROUPS) + f" {'slack':>8}")
    for name, (flat, flat_bare), hier in details:
        sides = [("flat", flat, flat_bare)] + [(f"hier {timer}", value[0], value[1]) for timer, value in hier.items()]
        for side, (shares, slack), (bare, _) in sides:
            cells = "".join(f" {shares[key]:8.1f} ({shares[key] - bare[key]:4.1f})" for key, _ in GROUPS)
            print(f"{name:<8} {side:<14}{cells} {slack:8.1f}")
        for timer, ((shares, slack), (bare, _)) in hier.items():
            cells = "".join(f" {shares[key] - flat[0][key]:8.1f} ({(shares[key] - bare[key]) - (flat[0][key] - flat_bare[0][key]):4.1f})"
                            for key, _ in GROUPS)
            print(f"{name:<8} {'diff ' + timer:<14}{cells} {slack - flat[1]:8.1f}")

    check(len(rows) == 2 * args.count, f"{len(rows)} of {2 * args.count} flat paths read")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

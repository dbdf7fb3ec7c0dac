#!/usr/bin/env python3
"""Output port budgets of one level on the strict reading of -reference_pin, beside sign-off's reading.

The report also gives both timers' picks of the reference register, with the
layout tool's clock arrival at each, and marks a gap over 5 ps. That gap is
for information: the budgets are timed on sign-off's register either way.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

from check_timing import corner_libs

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
VIEW_ROLE = {"SS": "slow", "FF": "fast"}
# Arrivals come with four digits and slacks in full, so a reading is matched
# to well under a hundredth of a picosecond. Two timers' delays may differ
# slightly, so the cross-check allows more.
READING_TOLERANCE_PS = 0.01
CROSS_TOLERANCE_PS = 0.5
SIGNOFF_TOLERANCE_PS = 0.1
PICK_GAP_PS = 5.0
TARGET_MHZ = {"875": 875, "910": 910, "1000": 1000, "dir": 1000, "spare": 1000, "key": 1000, "ready": 1000,
              "tall": 875}


def tcl_words(text):
    """Words of a Tcl list as the session prints it: plain words and braced ones, never nested."""
    return [match.group(1) if match.group(1) is not None else match.group(2)
            for match in re.finditer(r"\{([^{}]*)\}|([^\s{}]+)", text)]


def port_group(port):
    return re.sub(r"(\[\d+\])+$", "", port)


def run_session(name, out_dir, command, settings, timeout):
    """Runs scripts/check_budgets.tcl on one timer; returns what it printed, or an error."""
    log = os.path.join(out_dir, f"{name}.log")
    env = dict(os.environ)
    env.update({key: " ".join(value) if isinstance(value, list) else str(value) for key, value in settings.items()})
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command) + ["scripts/check_budgets.tcl"], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"{name}: no result after {timeout} s ({log})"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0 or "DONE" not in lines:
        tail = " | ".join(lines[-6:])
        return None, f"{name}: session ended with status {status} before its last line ({log}): {tail}"
    try:
        return read_session(lines), None
    except (ValueError, IndexError, KeyError) as error:
        return None, f"{name}: line not read ({log}): {error}"


def read_session(lines):
    session = {"periods": {}, "uncertainty": {}, "chosen": [], "budgets": {}, "common": {}, "groups": {},
               "paths": [], "ports": {}, "picks": {}}
    for line in lines:
        tag, _, rest = line.partition(" ")
        if tag not in ("PERIOD", "UNCERTAINTY", "CHOSEN", "BUDGET", "SINKS", "REFERENCE", "PICK", "COMMON", "GROUP",
                       "PATH", "PORT"):
            continue
        words = tcl_words(rest)
        try:
            if tag == "PERIOD":
                session["periods"][words[0]] = float(words[1])
            elif tag == "UNCERTAINTY":
                clock, check, value = words
                session["uncertainty"][(clock, check)] = float(value)
            elif tag == "CHOSEN":
                session["chosen"].append(words[0])
            elif tag == "BUDGET":
                port, value, clock, reference, flags = words
                session["budgets"][port] = (float(value), clock, reference, flags)
            elif tag == "SINKS":
                session["sinks"] = int(words[0])
            elif tag == "REFERENCE":
                session["reference"] = (words[0], float(words[1]), float(words[2]))
            elif tag == "PICK":
                session["picks"][words[0]] = (float(words[1]), float(words[2]))
            elif tag == "COMMON":
                session["common"][words[0]] = (float(words[1]), float(words[2]))
            elif tag == "GROUP":
                index, kind, pin, count = words
                session["groups"][index] = (kind, pin, int(count))
            elif tag == "PATH":
                index, port, slack, arrival, start = words
                session["paths"].append((index, port, float(slack), float(arrival), start))
            elif tag == "PORT":
                port, slack = words
                session["ports"][port] = float("inf") if slack.upper().endswith("INF") else float(slack)
        except (ValueError, IndexError) as error:
            raise ValueError(f"'{line}': {error}")
    if "reference" not in session or not session["budgets"]:
        raise ValueError("no reference pin or no output budget printed")
    return session


def readings(session, check):
    """Per output port: the worst path on the strict reading, each path's reading on this timer, and the port's slack."""
    reference, early, late = session["reference"]
    ports = {}
    unexplained = []
    for index, port, slack, arrival, start in session["paths"]:
        value, clock, _, flags = session["budgets"][port]
        if flags:
            raise ValueError(f"{port}: output delay with {flags}, which this check does not read")
        period = session["periods"][clock]
        uncertainty = session["uncertainty"].get((clock, check), 0.0)
        kind, pin, _ = session["groups"][index]
        common_early, common_late = session["common"][pin] if pin else (0.0, 0.0)
        credit = common_late - common_early
        if check == "setup":
            strict = period + early + credit - value - uncertainty - arrival
            taken = slack + arrival - period + value + uncertainty
            candidates = {"late, no CRPR": late, "early, with CRPR": early + credit,
                          "early, no CRPR": early, "late, with CRPR": late + credit}
        else:
            strict = arrival - (late - credit - value + uncertainty)
            taken = arrival - slack + value - uncertainty
            candidates = {"early, no CRPR": early, "late, with CRPR": late - credit,
                          "late, no CRPR": late, "early, with CRPR": early - credit}
        matched = {name for name, time in candidates.items() if abs(taken - time) <= READING_TOLERANCE_PS}
        if not matched:
            unexplained.append(f"{port} from {start}: the timer's capture {taken:.3f} ps is none of early {early:.3f}, "
                               f"late {late:.3f}, CRPR {credit:.3f}")
        row = {"port": port, "strict": strict, "slack": slack, "start": start, "credit": credit, "common": pin,
               "matched": matched, "kind": kind}
        best = ports.setdefault(port, {"strict": row, "slack": slack, "matched": set(candidates), "paths": 0})
        best["paths"] += 1
        best["matched"] &= matched
        if strict < best["strict"]["strict"]:
            best["strict"] = row
        best["slack"] = min(best["slack"], slack)
    return ports, unexplained


def signoff_facts(path):
    """Sign-off's own slack in ps of each output, and its reference pins, from its timing facts (sta.tsv); None without them."""
    if not os.path.exists(path):
        return None, None
    found, references = {}, set()
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 6 and words[2] in ("output setup", "output hold"):
                found[(words[2].split()[1], words[5])] = float(words[4]) * 1000.0
            elif words[0] == "reference" and len(words) >= 3:
                references.add(words[2])
    return found, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", choices=sorted(TARGET_MHZ), help="the revision, whose targets give the clock")
    parser.add_argument("--def", dest="def_file", help="the routed DEF")
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists, where no DEF is given")
    parser.add_argument("--top", help="top module of the netlists; the level by default")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--spef", help="sign-off's extraction, with {corner} for SS or FF")
    parser.add_argument("--sdc", required=True, help="the level's func-mode SDC")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--libs", nargs="*", default=[],
                        help="Liberty files with {corner}, in place of the platform's cells of each corner")
    parser.add_argument("--views", nargs="*", default=[], help="partition views, with {role} for slow or fast")
    parser.add_argument("--signoff-run", help="sign-off's run folder, whose per-port slacks are compared where present")
    parser.add_argument("--timer", default="openroad -exit -no_init -threads 1", help="sign-off's timer")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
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
    layout_timer = os.environ.get("CHECK_PNR", "")
    if not layout_timer:
        check(False, "no layout tool command (CHECK_PNR) for the cross-check")
    if not args.def_file and not args.netlists:
        check(False, "neither --def nor --netlists given")
    files = args.lefs + args.netlists + [args.sdc] + ([args.def_file] if args.def_file else [])
    for corner in VIEW_ROLE:
        files += [lib.replace("{corner}", corner) for lib in args.libs]
        if args.spef:
            files.append(args.spef.replace("{corner}", corner))
        files += [view.replace("{role}", VIEW_ROLE[corner]) for view in args.views]
    for path in files:
        if not os.path.exists(path):
            check(False, f"missing {path}")
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    design = {"BUDGET_LEFS": args.lefs, "BUDGET_SDC": os.path.abspath(args.sdc)}
    if args.def_file:
        design["BUDGET_DEF"] = args.def_file
    else:
        design.update({"BUDGET_NETLISTS": args.netlists, "BUDGET_TOP": args.top or args.level})
    title = args.level
    if args.revision:
        title += (f" at {TARGET_MHZ[args.revision]} MHz" if args.revision == str(TARGET_MHZ[args.revision])
                  else f" of revision {args.revision} at {TARGET_MHZ[args.revision]} MHz")
    print(f"{title}: {args.def_file or ' '.join(args.netlists)}, {args.sdc}, "
          f"parasitics {args.spef or 'none'}")

    rows = []
    references = []
    picks = []
    for check_kind, corner, side in CHECKS:
        libs = [lib.replace("{corner}", corner) for lib in args.libs] or corner_libs(corner, args.macros)
        settings = {**design, "BUDGET_SIDE": side,
                    "BUDGET_LIBS": libs + [view.replace("{role}", VIEW_ROLE[corner]) for view in args.views],
                    "BUDGET_SPEF": args.spef.replace("{corner}", corner) if args.spef else ""}
        label = f"{args.level} {check_kind} {corner}"

        # Sign-off's timer, with the SDC as written
        signoff, error = run_session(f"signoff_{corner}", args.out, args.timer, settings, args.timeout)
        if error:
            check(False, error)
            continue
        reference, early, late = signoff["reference"]
        references.append((check_kind, corner, reference))
        try:
            ports, unexplained = readings(signoff, check_kind)
        except (ValueError, KeyError) as error:
            check(False, f"{label}: {error}")
            continue

        # The layout tool on the same reference register
        layout, error = run_session(f"layout_{corner}", args.out, layout_timer, {**settings, "BUDGET_REFERENCE": reference},
                                    args.timeout)
        layout_ports = {}
        if error:
            check(False, error)
        else:
            try:
                layout_ports, layout_unexplained = readings(layout, check_kind)
            except (ValueError, KeyError) as error:
                check(False, f"{label} on the layout tool: {error}")
                layout_unexplained = []
            unexplained += [f"layout tool: {text}" for text in layout_unexplained]

        print(f"{label}: reference {reference}, early {early:.1f} ps, late {late:.1f} ps, "
              f"{signoff.get('sinks', 0)} clock sinks, {len(signoff['budgets'])} output budgets")
        if layout and layout["chosen"] != signoff["chosen"]:
            print(f"note: the layout tool's own pick was {' '.join(layout['chosen'])}, replaced by the reference above")

        # Both picks at the layout tool's arrivals
        if layout:
            if len(layout["chosen"]) != 1 or layout["chosen"][0] not in layout["picks"]:
                check(False, f"{label}: the layout tool's own pick of the reference register was not read "
                             f"({' '.join(layout['chosen']) or 'none'})")
            else:
                pick = layout["chosen"][0]
                picks.append((check_kind, corner, reference, (early, late), layout["reference"][1:], pick,
                              layout["picks"][pick]))
        for text in unexplained[:5]:
            print(f"  {text}")
        check(not unexplained, f"{label}: every path's capture is one reading of the reference arrival"
                               + (f" ({len(unexplained)} are not)" if unexplained else ""))

        # Every startpoint is in some group
        for timer, session, table in (("sign-off's timer", signoff, ports), ("the layout tool", layout, layout_ports)):
            if not session:
                continue
            missed = [port for port, slack in session["ports"].items()
                      if slack != float("inf") and (port not in table or abs(table[port]["slack"] - slack) > READING_TOLERANCE_PS)]
            check(not missed, f"{label}: the launch groups on {timer} hold each output's worst path"
                              + (f" (not {', '.join(missed[:3])})" if missed else ""))
        check(bool(ports), f"{label}: {len(ports)} of {len(signoff['budgets'])} outputs with a budget timed")
        unconstrained = [port for port in signoff["budgets"] if port not in ports]
        if unconstrained:
            print(f"note: {len(unconstrained)} outputs with a budget have no {check_kind} path ({', '.join(unconstrained[:4])})")

        # Readings of each timer
        for timer, table in (("sign-off's timer", ports), ("layout tool", layout_ports)):
            if table:
                common = set.intersection(*(entry["matched"] for entry in table.values()))
                print(f"{label}: {timer} reads the budgets as {' or '.join(sorted(common)) or 'different readings by path'}")

        # Cross-check
        if layout_ports:
            gaps = [(abs(layout_ports[port]["slack"] - entry["strict"]["strict"]), port)
                    for port, entry in ports.items() if port in layout_ports]
            widest = max(gaps, default=(0.0, "-"))
            check(len(gaps) == len(ports) and widest[0] <= CROSS_TOLERANCE_PS,
                  f"{label}: the layout tool's slack is the strict reading within {CROSS_TOLERANCE_PS} ps "
                  f"on {len(gaps)} of {len(ports)} outputs (widest {widest[0]:.2f} ps, {widest[1]})")

        # Sign-off's own figures
        facts, signoff_references = (signoff_facts(os.path.join(args.signoff_run, "timing", "func", corner, "sta.tsv"))
                                     if args.signoff_run else (None, None))
        if facts is None:
            print(f"note: no sign-off timing facts for {corner}, so sign-off's own slacks and reference were not compared")
        else:
            check(signoff_references == {reference},
                  f"{label}: sign-off's own run took the same reference ({', '.join(sorted(signoff_references)) or 'none'})")
            gaps = [(abs(facts[(check_kind, port)] - entry["slack"]), port) for port, entry in ports.items()
                    if (check_kind, port) in facts]
            widest = max(gaps, default=(0.0, "-"))
            check(len(gaps) == len(ports) and widest[0] <= SIGNOFF_TOLERANCE_PS,
                  f"{label}: sign-off's timer here gives sign-off's own slack on {len(gaps)} of {len(ports)} outputs "
                  f"(widest gap {widest[0]:.3f} ps, {widest[1]})")

        # Per port group
        groups = {}
        for port, entry in ports.items():
            groups.setdefault(port_group(port), []).append(entry)
        for name, entries in sorted(groups.items()):
            worst = min(entries, key=lambda entry: entry["strict"]["strict"])["strict"]
            layout_slack = layout_ports.get(worst["port"], {}).get("slack")
            rows.append((check_kind, name, len(entries), worst, layout_slack))
            check(worst["strict"] >= 0, f"{label} {name}: strict slack {worst['strict']:.1f} ps on {worst['port']}")

    # Summary
    print()
    print(f"Output budgets of {title}, func mode, in ps: the strict reading (early reference "
          f"arrival for setup, late for hold, with CRPR) against sign-off's timer on the same path")
    print(f"{'check':<6} {'ports':<14} {'count':>5} {'strict':>8} {'sign-off':>9} {'diff':>7} {'CRPR':>6} "
          f"{'layout':>8}  worst port, launched from")
    for check_kind, name, count, worst, layout_slack in rows:
        layout_text = f"{layout_slack:8.1f}" if layout_slack is not None else f"{'-':>8}"
        print(f"{check_kind:<6} {name:<14} {count:>5} {worst['strict']:8.1f} {worst['slack']:9.1f} "
              f"{round(worst['strict'] - worst['slack'], 1) + 0.0:7.1f} {worst['credit']:6.1f} {layout_text}  {worst['port']}, {worst['start']}")
    for check_kind, corner, reference in references:
        print(f"reference register for {check_kind} at {corner}: {reference}")

    # Reference picks
    if picks:
        print()
        print(f"Reference registers of {title}: sign-off's and the layout tool's own pick, with the clock arrival "
              f"(early / late, ps) on sign-off's timer and on the layout tool, and the layout tool's pick less "
              f"sign-off's on the layout tool")
        for check_kind, corner, reference, signoff_arrival, layout_arrival, pick, pick_arrival in picks:
            gap = [pick_arrival[side] - layout_arrival[side] for side in (0, 1)]
            mean = sum(gap) / 2
            over = max(abs(value) for value in gap) > PICK_GAP_PS
            print(f"{check_kind} {corner} sign-off    {reference}: {signoff_arrival[0]:.2f} / {signoff_arrival[1]:.2f} "
                  f"(layout tool {layout_arrival[0]:.2f} / {layout_arrival[1]:.2f})")
            print(f"{check_kind} {corner} layout tool {pick}: {pick_arrival[0]:.2f} / {pick_arrival[1]:.2f}"
                  + (" (the same register)" if pick == reference else ""))
            print(f"{check_kind} {corner} difference {gap[0]:+.2f} early, {gap[1]:+.2f} late, {mean:+.2f} mean"
                  + (f", over {PICK_GAP_PS:.0f} ps" if over else ""))

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

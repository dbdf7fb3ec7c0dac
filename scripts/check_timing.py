#!/usr/bin/env python3
"""Timing checks that sign-off leaves out, each as sessions of scripts/check_timing.tcl.

flat   the top linked with its partitions' netlists and parasitics, per corner
       and mode, with the 875 MHz constraints (--sdc), the 910 MHz ones
       (--sdc-910), the 1 GHz ones (--sdc-1000) or several, with the worst path through every input and output
       of each partition instance. Fails on any negative slack. Seen to fail
       on tests/cases/timing/, a two-level design whose path across the
       partition boundary misses setup. The worst path to a functional
       endpoint (neither a scan_out port nor SI or SE of a scan flop) is
       given too, for information. Named paths (--path, and --chain-paths
       into the first and out of the last flop of every chain of an order
       file) must exist and meet setup at SS and hold at FF in func mode.
910    each level alone: WNS and TNS with the 910 MHz constraints, endpoints
       under 42 ps of setup slack at 875 MHz, and a pass with a 1.45 late
       derate on the SRAM macros. Both passes are estimates and fail on
       negative setup slack. Seen to fail on the same test case.
clock  clock arrival at the register and SRAM clock pins of each level. Fails
       without a built tree or where a register clock pin has no arrival. Seen
       to fail on the placed lane and on tests/cases/timing/, whose clocks are
       ideal.
"""

import argparse
import glob
import os
import shlex
import subprocess
import sys
import time

from check_scan import read_chains

MARGIN_PS = 42
PERIOD_PS = {("875", "func"): 1142.8, ("910", "func"): 1098.9, ("1000", "func"): 1000.0,
             ("875", "shift"): 10000.0, ("910", "shift"): 10000.0, ("1000", "shift"): 10000.0}
MACRO_LATE = {"nominal": "1.10", "derated": "1.45"}
CORNERS = {"flat": ("SS", "FF"), "910": ("SS",), "clock": ("SS", "FF")}

# Named paths that start at a pin, end at a port or end at several pins
# The session script times paths from a port to one pin, so these are timed
# by a script that sources it and then reads TIMING_END_PATHS.
END_PATHS_TCL = """source {session}
proc path_end {{name}} {{
  if {{[string first / $name] < 0}} {{
    return [get_ports $name]
  }}
  return [get_pins $name]
}}
foreach {{name from through to}} $::env(TIMING_END_PATHS) {{
  foreach {{side check}} {{max setup min hold}} {{
    set ends [list -from [path_end $from] -through [get_pins $through] -to [path_end $to]]
    set paths [find_timing_paths {{*}}$ends -path_delay $side -group_path_count 1]
    if {{![llength $paths]}} {{
      figure path/$name/$check "none - -"
      continue
    }}
    set path [lindex $paths 0]
    figure path/$name/$check \\
      "[format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    report_checks {{*}}$ends -path_delay $side -format full -digits 1
  }}
}}
"""


def corner_libs(corner, macros):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        found = sorted(path for path in glob.glob(f"{platform}/asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")
                       if "FAKE" not in path)
        libs += found
    return libs + [f"{platform}/{macro}.lib" for macro in macros]


def run_session(name, out_dir, settings, script="scripts/check_timing.tcl"):
    log = os.path.join(out_dir, f"{name}.log")
    env = dict(os.environ)
    env.update({key: " ".join(value) if isinstance(value, list) else str(value)
                for key, value in settings.items()})
    command = shlex.split(os.environ.get("CHECK_PNR", "openroad -exit -no_init")) + [script]
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    figures = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                words = line.split(None, 2)
                figures[words[1]] = words[2].strip()
    figures["_seconds"] = time.time() - started
    figures["_log"] = log
    if result.returncode != 0 or "setup_wns" not in figures:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle.readlines()[-8:]]
        figures["_error"] = f"session ended with status {result.returncode}: " + " | ".join(tail)
    return figures


def number(value):
    return float("inf") if value in ("INF", "none", "-") else float(value)


def chain_paths(item):
    """Named paths of a partition instance's chains: from the top's scan_in port into
    each chain's first flop, and from its last flop out to the top's scan_out port.
    A retiming flop takes the chain at D as well as at SI, so both are ends."""
    instance, _, rest = item.partition("=")
    chains, _, port = rest.rpartition(",")
    paths = []
    for chain in read_chains(chains):
        if not chain["flops"]:
            continue
        index = chain["index"]
        top_port = int(port) + index
        name = instance[2:] if instance.startswith("u_") else instance
        first = f"{instance}/{chain['flops'][0]}"
        paths.append((f"{name}_scan_in_{index}", f"scan_in[{top_port}]", f"{instance}/scan_in[{index}]",
                      f"{first}/D {first}/SI"))
        paths.append((f"{name}_scan_out_{index}", f"{instance}/{chain['flops'][-1]}/CLK",
                      f"{instance}/scan_out[{index}]", f"scan_out[{top_port}]"))
    return paths


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat", "910", "clock"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--db", help="a placed database, timed with placement parasitics (estimate)")
    parser.add_argument("--spef", nargs="*", default=[], metavar="INSTANCE=FILE",
                        help="FILE may hold {corner}, which each session fills with its own (SS, FF)")
    parser.add_argument("--sdc", help="the level's SDC body at 875 MHz, which reads ::sdc_mode")
    parser.add_argument("--sdc-910", help="the level's 910 MHz SDC, which reads ::sdc_mode too")
    parser.add_argument("--sdc-1000", help="the level's 1 GHz SDC, for the flat check")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--boundary", nargs="*", default=[])
    parser.add_argument("--tree-built", action="store_true")
    parser.add_argument("--path", nargs="*", default=[], metavar="NAME=FROM,THROUGH,TO",
                        help="a path from a port or pin through a pin to a pin or port, which must exist and meet "
                             "setup at SS and hold at FF in func mode; a name without '/' is a port")
    parser.add_argument("--chain-paths", nargs="*", default=[], metavar="INSTANCE=CHAINS,PORT",
                        help="named paths into the first and out of the last flop of every chain of the instance's "
                             "order file, whose chain 0 is on the top's scan ports PORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    passed = failed = 0

    def check(good, text):
        nonlocal passed, failed
        print(("PASS " if good else "FAIL ") + text)
        passed += good
        failed += not good

    needed = {"flat": args.sdc or args.sdc_910 or args.sdc_1000, "910": args.sdc and args.sdc_910, "clock": args.sdc}[args.check]
    if not needed:
        check(False, f"{args.check}: no constraints given (--sdc for 875 MHz, --sdc-910 for 910 MHz, --sdc-1000 for 1 GHz)")
    sdcs = [path for path in (args.sdc, args.sdc_910, args.sdc_1000) if path]
    for path in args.netlists + sdcs + ([args.db] if args.db else []):
        if not os.path.exists(path):
            check(False, f"missing {path}: the check reads the routed layout (CHECK_STAGE=place gives an estimate on the placed one)")
    for corner in CORNERS[args.check]:
        for path in sorted({item.split("=", 1)[1].replace("{corner}", corner) for item in args.spef}):
            if not os.path.exists(path):
                check(False, f"missing {path}: the {corner} sessions read this extraction")
    paths = []
    for item in args.path:
        name, _, ends = item.partition("=")
        if len(ends.split(",")) != 3 or not name:
            check(False, f"--path {item}: give NAME=FROM,THROUGH,TO")
            continue
        paths.append((name, *ends.split(",")))
    for item in args.chain_paths:
        try:
            found = chain_paths(item)
        except (OSError, ValueError) as error:
            check(False, f"--chain-paths {item}: {error}")
            continue
        if not found:
            check(False, f"--chain-paths {item}: no chain with flops")
        paths += found
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    base = {"TIMING_TOP": args.level, "TIMING_NETLISTS": args.netlists, "TIMING_DB": args.db or "",
            "TIMING_TREE_BUILT": int(args.tree_built),
            "PLATFORM_DIR": os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")}
    sdc_875 = os.path.abspath(args.sdc) if args.sdc else None
    sdc_910 = os.path.abspath(args.sdc_910) if args.sdc_910 else None
    sdc_1000 = os.path.abspath(args.sdc_1000) if args.sdc_1000 else None
    parasitics = "SPEF" if args.spef else "placement estimate" if args.db else "no parasitics (estimate)"
    print(f"{args.level}: {' '.join(args.netlists) or args.db}, {parasitics}, "
          f"clock tree {'built' if args.tree_built else 'ideal'}")
    for item in args.spef:
        instance, path = item.split("=", 1)
        print(f"parasitics of {instance or args.level}: {path}")

    def session(name, frequency, corner, script="scripts/check_timing.tcl", **settings):
        spef = [item.replace("{corner}", corner) for item in args.spef]
        figures = run_session(name, args.out, {**base, "TIMING_SPEF": spef, "TIMING_LIBS": corner_libs(corner, args.macros),
                                               **settings}, script)
        if "_error" in figures:
            check(False, f"{name}: {figures['_error']}")
            return figures
        # Only a wrong period is counted, so the totals stay those of the slack checks.
        expected = PERIOD_PS[(frequency, settings["TIMING_MODE"])]
        if not abs(number(figures.get("period", "nan")) - expected) <= 0.05:
            check(False, f"{name}: the constraints give a period of {figures.get('period', 'none')} ps, "
                         f"not the {expected} ps of {frequency} MHz")
        return figures

    if args.check == "flat":
        print(f"{'constraints':<8} {'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10} {'time':>6}")
        boundary_rows = []
        functional_rows = []
        path_rows = []
        port_paths = [path for path in paths if "/" not in path[1] and "/" in path[3] and " " not in path[3]]
        end_paths = [path for path in paths if path not in port_paths]
        path_settings = {"TIMING_PATHS": [end for path in port_paths for end in path]} if port_paths else {}
        script = "scripts/check_timing.tcl"
        if end_paths:
            script = os.path.join(args.out, "end_paths.tcl")
            with open(script, "w") as handle:
                handle.write(END_PATHS_TCL.format(
                    session=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_timing.tcl")))
            path_settings["TIMING_END_PATHS"] = tcl_list(end for path in end_paths for end in path)
        for frequency, sdc in (("875", sdc_875), ("910", sdc_910), ("1000", sdc_1000)):
            if sdc is None:
                continue
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    figures = session(f"flat_{frequency}_{mode}_{corner}", frequency, corner,
                                      TIMING_SDC=sdc, TIMING_MODE=mode, TIMING_MACRO_LATE=MACRO_LATE["nominal"],
                                      TIMING_BOUNDARY=args.boundary, TIMING_FUNCTIONAL=1,
                                      **({"script": script, **path_settings} if mode == "func" else {}))
                    if "_error" in figures:
                        continue
                    setup = corner == "SS"
                    print(f"{frequency:<8} {mode:<6} {corner:<6} "
                          f"{figures['setup_wns'] if setup else '-':>10} {figures['setup_tns'] if setup else '-':>10} "
                          f"{figures['hold_wns']:>10} {figures['hold_tns']:>10} {figures['_seconds']:>5.0f}s")
                    label = f"{frequency} MHz {mode} {corner}"
                    if setup:
                        check(number(figures["setup_wns"]) >= 0, f"{label} setup WNS {figures['setup_wns']} ps")
                    check(number(figures["hold_wns"]) >= 0, f"{label} hold WNS {figures['hold_wns']} ps")
                    for kind in ("setup", "hold") if setup else ("hold",):
                        value = figures.get(f"functional/{kind}")
                        if value is None:
                            check(False, f"{label}: no worst functional {kind} path in {figures['_log']}")
                            continue
                        slack, start, end = value.split(" ", 2)
                        functional_rows.append((frequency, mode, corner, kind, slack, start, end))
                    if mode == "func":
                        kind = "setup" if setup else "hold"
                        for name, *_ in paths:
                            value = figures.get(f"path/{name}/{kind}")
                            if value is None:
                                check(False, f"{label}: no figure for path {name} in {figures['_log']}")
                                continue
                            slack, start, end = value.split(" ", 2)
                            path_rows.append((frequency, corner, kind, name, slack, start, end))
                            check(slack != "none" and number(slack) >= 0,
                                  f"{label}: {kind} of path {name} at {slack} ps" if slack != "none"
                                  else f"{label}: no {kind} path {name}")
                    for key, value in figures.items():
                        if key.startswith("boundary/"):
                            instance, direction, kind = key.split("/")[1:]
                            if kind == "setup" and not setup:
                                continue
                            slack, start, end = value.split(" ", 2)
                            boundary_rows.append((frequency, mode, corner, instance, direction, kind, slack, start, end))
        if boundary_rows:
            print()
            print("Worst slack through each partition boundary (ps), with the worst setup path")
            print(f"{'MHz':<4} {'mode':<6} {'instance':<10} {'pins':<7} {'setup SS':>9} {'hold SS':>8} {'hold FF':>8}  setup path")
            table = {}
            for frequency, mode, corner, instance, direction, kind, slack, start, end in boundary_rows:
                row = table.setdefault((frequency, mode, instance, direction), {})
                row[f"{kind} {corner}"] = slack
                if kind == "setup":
                    row["path"] = f"{start} -> {end}"
                if slack != "none" and number(slack) < 0:
                    check(False, f"{frequency} MHz {mode} {corner}: {kind} through the {direction}s of {instance} at {slack} ps")
            for (frequency, mode, instance, direction), row in table.items():
                print(f"{frequency:<4} {mode:<6} {instance:<10} {direction:<7} {row.get('setup SS', '-'):>9} "
                      f"{row.get('hold SS', '-'):>8} {row.get('hold FF', '-'):>8}  {row.get('path', '')}")
        if path_rows:
            print()
            print("Named paths (ps), func mode: setup at SS and hold at FF")
            print(f"{'MHz':<4} {'corner':<6} {'check':<6} {'path':<24} {'slack':>8}  from -> to")
            for frequency, corner, kind, name, slack, start, end in path_rows:
                print(f"{frequency:<4} {corner:<6} {kind:<6} {name:<24} {slack:>8}  {start} -> {end}")
        if functional_rows:
            print()
            print("Worst functional endpoint (ps), for information: neither a scan_out port nor SI or SE of a scan flop")
            print(f"{'MHz':<4} {'mode':<6} {'corner':<6} {'check':<6} {'slack':>8}  path")
            for frequency, mode, corner, kind, slack, start, end in functional_rows:
                print(f"{frequency:<4} {mode:<6} {corner:<6} {kind:<6} {slack:>8}  {start} -> {end}")
        for instance in args.boundary:
            seen = [row for row in boundary_rows if row[3] == instance and row[6] != "none"]
            check(bool(seen), f"{instance}: {len(seen)} timed boundary paths")

    elif args.check == "910":
        nominal = session("ss_875", "875", "SS", TIMING_SDC=sdc_875, TIMING_MODE="func",
                          TIMING_MARGIN=MARGIN_PS, TIMING_MACRO_LATE="")
        fast = session("ss_910", "910", "SS", TIMING_SDC=sdc_910, TIMING_MODE="func", TIMING_MACRO_LATE="")
        derated = session("ss_875_macro_145", "875", "SS", TIMING_SDC=sdc_875, TIMING_MODE="func",
                          TIMING_MACRO_LATE=MACRO_LATE["derated"] if args.macros else "")
        print(f"{'pass':<30} {'setup WNS':>10} {'TNS':>10} {'from SRAM':>10} {'to SRAM':>8} {'under 42 ps':>12} {'time':>6}")
        for label, figures in (("875 MHz", nominal), ("910 MHz (estimate)", fast),
                               ("875 MHz, SRAM x1.45 (estimate)", derated)):
            if "_error" in figures:
                continue
            under = figures.get(f"endpoints_under_{MARGIN_PS}", "-")
            print(f"{label:<30} {figures['setup_wns']:>10} {figures['setup_tns']:>10} "
                  f"{figures.get('sram_out_setup_wns', '-'):>10} {figures.get('sram_in_setup_wns', '-'):>8} "
                  f"{under:>12} {figures['_seconds']:>5.0f}s")
        if "_error" not in fast:
            check(number(fast["setup_wns"]) >= 0, f"{args.level} at 910 MHz: setup WNS {fast['setup_wns']} ps")
        if "_error" not in derated:
            if not args.macros:
                print(f"note: {args.level} has no SRAM macros, so the derated pass equals the nominal one")
            check(number(derated["setup_wns"]) >= 0,
                  f"{args.level} with SRAM arcs x1.45: setup WNS {derated['setup_wns']} ps")

    else:
        print(f"{'corner':<6} {'pins':<9} {'count':>6} {'earliest':>9} {'latest':>9} {'mean':>8} {'skew':>8}")
        for corner in ("SS", "FF"):
            figures = session(f"clock_{corner}", "875", corner, TIMING_SDC=sdc_875,
                              TIMING_MODE="func", TIMING_CLOCKS=1, TIMING_MACRO_LATE="")
            if "_error" in figures:
                continue
            for kind in ("register", "sram"):
                count, earliest, latest, mean, skew = (figures.get(f"clock/{kind}", "0 - - - -").split() + ["-"] * 5)[:5]
                print(f"{corner:<6} {kind:<9} {count:>6} {earliest:>9} {latest:>9} {mean:>8} {skew:>8}")
            check(figures.get("clock_tree") != "none" and args.tree_built,
                  f"{corner}: clock tree {'built' if args.tree_built else 'not built, so clocks are ideal'}")
            pins = int(figures.get("clock_pins/register", "0") or 0)
            count = int(figures.get("clock/register", "0").split()[0])
            check(count > 0 and count == pins, f"{corner}: {count} of {pins} register clock pins reached by the clock")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

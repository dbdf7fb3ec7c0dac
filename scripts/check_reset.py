#!/usr/bin/env python3
"""Run the testbench's reset case in four states, from an unknown and from random starts.

Each run must pass the bench, and the reset monitor (scripts/reset_monitor.sv)
must find every control output known from the end of the first reset on. The
RTL is always run; the synthesized and final netlists when they are given.
Registers named with --registers are watched as well: each must be known from
the same point on, and one given with a value must hold it from the eighth
cycle of every reset until the reset ends. In a netlist the register is found
by its name and read at its QN.

Seen to fail on tests/cases/reset/lane_gate.patch, which stops the row-gradient
unit's clock gate from being forced open during reset (and drops the unit's
own assertion of it): from the unknown start u_lane*.rg_valid stays unknown.
The register watch is seen to fail in tests/test_checks_reset.py on a patch
that takes the reset off a parser register, and on a wrong reset value.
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
RESET_CYCLES = 8


def rtl_files(bench_list):
    files = []
    with open(bench_list) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                files.append(os.path.expandvars(line))
    return files


def located(path, root):
    """Where an RTL file of the bench list is read from: under root, where one is given."""
    return os.path.join(root, path) if root and path.startswith("rtl/") else path


def netlist_register(name, netlists):
    """Hierarchical reference of a register's output in the netlists, by its RTL name below the top."""
    instance, _, inner = name.partition(".")
    pattern = re.compile(r"^\s*\w+\s+\\(%s(?:\$_\w+)?)\s+\((.*?)\);" % re.escape(inner), re.M | re.S)
    found = []
    for path in netlists:
        with open(path) as handle:
            found += pattern.findall(handle.read())
    if len(found) != 1:
        return None, f"{len(found)} registers named {inner} in the netlists"
    cell, pins = found[0]
    if not re.search(r"\.QN\s*\(", pins):
        return None, f"register {cell} has no QN"
    return f"~sge_tb.dut.{instance}.\\{cell} .QN", None


def register_monitor(path, registers, references):
    """A monitor of the named registers beside the bench, written to path."""
    watches = "\n".join(f'      watch("{name}", {references[name]}, '
                         + ("1'b0, 1'b0);" if value is None else f"1'b1, 1'b{value});")
                         for name, value in registers)
    with open(path, "w") as handle:
        handle.write(f"""// Registers of the reset case, beside sge_tb
module register_monitor;

  wire clk = sge_tb.dut.clk;
  wire rst_n = sge_tb.dut.rst_n;

  int cycle = 0;
  int low_cycles = 0;
  bit armed = 0;
  int checked = 0;
  int in_reset = 0;
  int unknown = 0;
  int wrong = 0;

  task automatic watch(string name, logic value, bit given, logic reset);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 20) $error("REGISTER_MONITOR %s is %b at cycle %0d", name, value, cycle);
    end else if (given && rst_n === 1'b0 && low_cycles + 1 >= {RESET_CYCLES} && value !== reset) begin
      wrong++;
      if (wrong <= 20) $error("REGISTER_MONITOR %s is %b in reset at cycle %0d, not %b", name, value, cycle, reset);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    low_cycles <= (rst_n === 1'b0) ? low_cycles + 1 : 0;
    if (!armed && rst_n === 1'b0 && low_cycles + 1 == {RESET_CYCLES}) armed <= 1;
    if (armed) begin
      checked <= checked + 1;
      if (rst_n === 1'b0 && low_cycles + 1 >= {RESET_CYCLES}) in_reset <= in_reset + 1;
{watches}
    end
  end

  final begin
    $display("REGISTER_MONITOR checked %0d cycles, %0d in reset, %0d unknown, %0d off the reset value",
             checked, in_reset, unknown, wrong);
  end

endmodule
""")


def patched_copy(files, patch, out_dir, root=None):
    """The RTL copied under out_dir with the patch applied."""
    copy = os.path.join(out_dir, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    moved = []
    for path in files:
        if path.startswith("rtl/"):
            target = os.path.join(copy, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(located(path, root), target)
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
    parser.add_argument("--rtl-root", help="folder whose rtl/ stands in for the bench list's RTL (a patched copy)")
    parser.add_argument("--registers", nargs="*", default=[], metavar="NAME[=VALUE]",
                        help="registers below the top (u_ingress.u_parse.NAME) to be known after reset, "
                             "and at VALUE in reset where one is given")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files = rtl_files(args.bench_list)
    bench = [path for path in files if path.startswith("tb/")]
    designs = {"rtl": [located(path, args.rtl_root) for path in files]}
    if args.patch:
        designs = {"rtl-patched": patched_copy(files, args.patch, args.out, args.rtl_root)}
    netlists_of = {}
    for item in args.netlist:
        name, netlists = item.split("=", 1)
        netlists = netlists.split(",")
        missing = [path for path in netlists if not os.path.exists(path)]
        if missing:
            print(f"FAIL {name}: missing {', '.join(missing)}")
            print("0 passed, 1 failed")
            return 1
        designs[name] = kit_models(args.out) + MACRO_MODELS + netlists + bench
        netlists_of[name] = netlists
    registers = [(item.split("=")[0], item.split("=")[1] if "=" in item else None) for item in args.registers]

    passed = failed = 0
    simulate = os.environ.get("CHECK_SIM", "tools/checks/simulate.sh")
    print(f"{'design':<12} {'start':<10} {'bench':<6} {'monitor':<28} {'registers':<28} {'time':>6}")
    for name, sources in designs.items():
        monitors = [os.path.abspath("scripts/reset_monitor.sv")]
        tops = "sge_tb reset_monitor"
        if registers:
            references = {}
            for register, _ in registers:
                if name in netlists_of:
                    references[register], error = netlist_register(register, netlists_of[name])
                    if error:
                        print(f"FAIL {name}: {error}")
                        failed += 1
                else:
                    references[register] = f"sge_tb.dut.{register}"
            if None in references.values():
                continue
            for register, reference in references.items():
                print(f"  {name}: {register} read as {reference}")
            monitors.append(os.path.abspath(os.path.join(args.out, f"{name}_registers.sv")))
            register_monitor(monitors[-1], registers, references)
            tops += " register_monitor"
        filelist = os.path.join(args.out, f"{name}.f")
        with open(filelist, "w") as handle:
            handle.write("\n".join(sources + monitors) + "\n")
        gate = [] if name.startswith("rtl") else ["gate"]
        seeds = args.seeds if name.startswith("rtl") else args.netlist_seeds
        for start in ["x"] + [f"random:{seed}:sge" for seed in seeds]:
            log = os.path.join(args.out, f"{name}_{start.split(':')[0]}{start.split(':')[1] if ':' in start else ''}.log")
            started = time.time()
            result = subprocess.run([simulate, log, filelist, tops, start] + gate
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

            # Named registers
            watched = "-"
            if registers:
                found = re.search(r"REGISTER_MONITOR checked (\d+) cycles, (\d+) in reset, (\d+) unknown, (\d+) off", text)
                cycles, in_reset, register_unknown, wrong = (int(value) for value in found.groups()) if found else (0, 0, -1, -1)
                valued = any(value is not None for _, value in registers)
                watched = (f"{register_unknown} unknown, {wrong} off reset" if found else "no summary")
                good = good and found is not None and cycles > 0 and (in_reset > 0 or not valued) \
                    and register_unknown == 0 and wrong == 0
            print(f"{name:<12} {start.split(':')[0] + (' ' + start.split(':')[1] if ':' in start else ''):<10} "
                  f"{'pass' if bench_pass else 'FAIL':<6} {monitor:<28} {watched:<28} {seconds:>5.0f}s")
            if not good:
                errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line
                          or "_MONITOR" in line and "is " in line or "error:" in line]
                for line in errors[:6]:
                    print(f"    {line.strip()}")
                print(f"    log {log}")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

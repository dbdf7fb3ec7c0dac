#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a netlist in shift mode.

Each chain of the layout's order file is shifted at 100 MHz with scan_en high.
The stream at scan_out must be the stream at scan_in, delayed by exactly the
chain's length and inverted once for every flop (the kit's SDFH has only QN).
After the last shift the QN of every flop is read, so a chain that is as long
as the file says but runs through other flops fails too.

Seen to fail on the order files tests/cases/scan/short.txt (chain 0 one flop
short of tiny.v) and crossed.txt (chain 1 listed in the wrong order), and on
the top's placed netlist, whose lane blocks still had an older port list.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
PERIOD_NS = 10
EXTRA_SHIFTS = 160


def read_chains(path, prefix=""):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("chain "):
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "length": int(words[4]), "flops": []})
            elif words and chains:
                chains[-1]["flops"].append(prefix + words[0].replace("\\", ""))
    return chains


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"no module {top} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def read_connections(netlist, top):
    """Cells of the top module as {name: (cell, {pin: [nets, most significant first]})}."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    body = text[start.start():text.index("endmodule", start.start())]
    cells = {}
    for cell, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)(?=\s*[,)]|\s*$)", pins, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = nets.strip("{}")
            connections[pin] = [net.strip() for net in nets.split(",") if net.strip()]
        cells[name.lstrip("\\")] = (cell, connections)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        cells["assign " + target] = ("assign", {"A": [source], "Y": [target]})
    return cells


def load_index(cells):
    loads = {}
    for name, (cell, pins) in cells.items():
        outputs = ("Y",) if cell == "assign" else ("Y", "QN", "Q", "GCLK", "L", "H")
        for pin, nets in pins.items():
            if pin in outputs:
                continue
            for bit, net in enumerate(reversed(nets)):
                loads.setdefault(net, []).append((name, pin, bit))
    return loads


def trace(cells, loads, net):
    """Nets and pins that a net reaches through repeaters, with the inversions on the way."""
    nets = {net: 0}
    pending = [net]
    ends = []
    while pending:
        current = pending.pop()
        for name, pin, bit in loads.get(current, []):
            cell, pins = cells[name]
            if cell == "assign" or re.match(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7", cell):
                following = pins["Y"][0]
                if following not in nets:
                    nets[following] = nets[current] + cell.startswith(("INV", "CKINV"))
                    pending.append(following)
            else:
                ends.append((name, pin, bit, nets[current]))
    return nets, ends


def partition_chains(netlist, top, ports, parts):
    """Chains of each partition, reached through the top's scan ports."""
    cells = read_connections(netlist, top)
    loads = load_index(cells)
    width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1
    entry = {}
    for port in range(width):
        nets, ends = trace(cells, loads, f"scan_in[{port}]")
        for name, pin, bit, inversions in ends:
            if pin == "scan_in":
                entry[(name, bit)] = (port, inversions)
    chains = []
    for instance, chain_file in parts:
        if instance not in cells:
            sys.exit(f"{netlist} has no instance {instance}")
        pins = cells[instance][1]
        for chain in read_chains(chain_file, prefix=instance + "/"):
            inside_out = pins["scan_out"][len(pins["scan_out"]) - 1 - chain["index"]]
            nets, ends = trace(cells, loads, inside_out)
            outputs = [net for net in nets if net.startswith("scan_out[")]
            if (instance, chain["index"]) not in entry or len(outputs) != 1:
                sys.exit(f"{instance} chain {chain['index']}: no single path from and to the top's scan ports")
            port, inversions = entry[(instance, chain["index"])]
            chain.update({"index": f"{instance}_{chain['index']}", "scan_in": f"scan_in[{port}]",
                          "scan_out": outputs[0], "inversions": inversions + nets[outputs[0]]})
            chains.append(chain)
    return chains


def read_instances(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {name.lstrip("\\") for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)}


def kit_models(out_dir):
    """Copies of the kit's RVT models, renamed for the LVT and SLVT cells."""
    source = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    text = ""
    for name in KIT_MODELS:
        with open(os.path.join(source, name)) as handle:
            text += handle.read() + "\n"
    paths = []
    for suffix in ("R", "L", "SL"):
        path = os.path.join(out_dir, f"cells_{suffix}.v")
        body = text if suffix == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
        if suffix != "R":
            # The shared primitives are defined once, in the RVT copy.
            body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.S | re.M)
        with open(path, "w") as handle:
            handle.write(body)
        paths.append(path)
    return paths


def escaped(name):
    return "\\" + name + " "


def write_bench(path, top, ports, chains, patterns, shifts, out_file, missing):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    for chain in chains:
        lines.append(f"  reg [0:{shifts - 1}] pattern_{chain['index']} = {shifts}'b"
                     + "".join(map(str, patterns[chain["index"]])) + ";")
    lines += ["  integer cycle, out;", "  initial begin", f"    out = $fopen(\"{out_file}\", \"w\");"]
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += ["    scan_en = 1;", "    rst_n = 1;",
              f"    for (cycle = 0; cycle < {shifts}; cycle = cycle + 1) begin"]
    for chain in chains:
        lines.append(f"      {chain['scan_in']} = pattern_{chain['index']}[cycle];")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    samples = " ".join("%b" for _ in chains)
    lines.append(f"      $fwrite(out, \"out {samples}\\n\", {', '.join(c['scan_out'] for c in chains)});")
    lines += [f"      #1 clk = 1;", f"      #{PERIOD_NS // 2} clk = 0;", "    end", "    #1;"]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            if flop in missing.get(chain["index"], []):
                continue
            reference = ".".join(["dut"] + [escaped(part) for part in flop.split("/")])
            lines.append(f"    $fwrite(out, \"flop {chain['index']} {position} %b\\n\", {reference}.QN);")
    lines += ["    $fclose(out);", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def measure(stream, pattern):
    """The delay and inversion under which the stream repeats the pattern."""
    for delay in range(1, len(pattern) - 32):
        tail = stream[delay:]
        if any(bit not in "01" for bit in tail):
            continue
        for inverted in (0, 1):
            if all(int(bit) == pattern[cycle] ^ inverted for cycle, bit in enumerate(tail)):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--partition", nargs="*", default=[], metavar="INSTANCE=CHAINS",
                        help="a partition instance and its own order file, shifted through the top's ports")
    parser.add_argument("--no-kit-models", action="store_true")
    args = parser.parse_args()

    checks = {"passed": 0, "failed": 0}

    def check(good, text):
        print(("PASS " if good else "FAIL ") + text)
        checks["passed" if good else "failed"] += 1

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            print(f"FAIL missing {path}: the check reads the routed layout (CHECK_STAGE=place gives an estimate on the placed one)")
            print("0 passed, 1 failed")
            return 1

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.level)
    parts = [part.split("=", 1) for part in args.partition]
    chains += partition_chains(args.netlist, args.level, ports, parts)
    for chain in chains:
        for port in ("scan_in", "scan_out"):
            bus = chain[port].split("[")[0]
            if bus not in ports:
                sys.exit(f"{args.netlist} has no port {bus}")

    # Flops that the netlist lacks are reported and never read.
    instances = read_instances(args.netlist)
    missing = {}
    for chain in chains:
        absent = [flop for flop in chain["flops"] if flop.split("/")[0] not in instances]
        if absent:
            missing[chain["index"]] = absent
            check(False, f"chain {chain['index']}: {len(absent)} flops of the order file are not in "
                  f"the netlist, first {absent[0]}")

    shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    draw = random.Random(args.seed)
    patterns = {chain["index"]: [draw.randint(0, 1) for _ in range(shifts)] for chain in chains}
    bench = os.path.join(args.out, "scan_tb.v")
    samples = os.path.join(args.out, "samples.txt")
    write_bench(bench, args.level, ports, chains, patterns, shifts, os.path.abspath(samples), missing)

    files = [] if args.no_kit_models else kit_models(args.out)
    files += args.models + [args.netlist, bench]
    filelist = os.path.join(args.out, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    if os.path.exists(samples):
        os.remove(samples)
    log = os.path.join(args.out, "sim.log")
    simulate = os.environ.get("CHECK_SIM", "tools/checks/simulate.sh")
    started = time.time()
    result = subprocess.run([simulate, log, filelist, "scan_tb", "x", "gate"])
    print(f"simulation: {time.time() - started:.0f} s, {shifts} shifts at {PERIOD_NS} ns, log {log}")
    if result.returncode != 0 or not os.path.exists(samples):
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]))
        check(False, f"simulation ended with status {result.returncode}")
        print(f"{checks['passed']} passed, {checks['failed']} failed")
        return 1

    streams = {chain["index"]: "" for chain in chains}
    flops = {}
    with open(samples) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "out":
                for chain, bit in zip(chains, words[1:]):
                    streams[chain["index"]] += bit.lower()
            elif words[0] == "flop":
                flops[(words[1], int(words[2]))] = words[3].lower()

    print(f"{'chain':>10} {'ports':<24} {'file':>6} {'measured':>8} {'inverts':>8} {'wanted':>7} {'flops wrong':>12}")
    for chain in chains:
        index = chain["index"]
        pattern = patterns[index]
        delay, inverted = measure(streams[index], pattern)
        wanted = (chain["length"] + chain.get("inversions", 0)) % 2
        wrong = []
        for position in range(len(chain["flops"])):
            value = flops.get((str(index), position), "x")
            expected = pattern[shifts - 1 - position] ^ ((position + 1) % 2)
            if value != str(expected):
                wrong.append(chain["flops"][position])
        good = (delay == chain["length"] == len(chain["flops"]) and inverted == wanted and not wrong)
        print(f"{index:>10} {chain['scan_in'] + ' ' + chain['scan_out']:<24} {chain['length']:>6} "
              f"{delay if delay else 'none':>8} {'-' if inverted is None else inverted:>8} {wanted:>7} "
              f"{len(wrong):>12}")
        detail = f"chain {index}: {chain['length']} flops in the file"
        if len(chain["flops"]) != chain["length"]:
            detail += f", {len(chain['flops'])} listed"
        if delay is None:
            detail += ", the pattern never arrives intact"
        elif delay != chain["length"]:
            detail += f", the pattern arrives after {delay} shifts"
        elif inverted != wanted:
            detail += ", the pattern arrives with the wrong polarity"
        if wrong:
            detail += f", {len(wrong)} flops hold other bits than their place, first {wrong[0]}"
        check(good, detail)

    print(f"{checks['passed']} passed, {checks['failed']} failed")
    return 0 if checks["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

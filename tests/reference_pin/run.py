#!/usr/bin/env python3
"""Which clock arrival of the reference pin each timer takes for an output budget, on the small case."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))

from checks_env import check_env  # noqa: E402

CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))
TOLERANCE_PS = 0.002


def libraries(corner):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    return [f"{folder}/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", f"{folder}/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"]


def lefs():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    return [f"{folder}/asap7_tech_1x_201209.lef", f"{folder}/asap7sc7p5t_28_R_1x_220121a.lef"]


def sections(text, tag):
    found = {}
    for match in re.finditer(rf"^{tag} (.+?)\n(.*?)^END$", text, re.S | re.M):
        found[match.group(1).strip()] = match.group(2)
    return found


def arrival(text):
    match = re.search(r"\(clk \^\) r (-?[\d.]+):(-?[\d.]+)", text)
    if not match:
        raise ValueError(f"no rising arrival in: {text.strip()}")
    return float(match.group(1)), float(match.group(2))


def capture(report):
    """Capture side of one report: the reference pin's time from the edge, CRPR, budget and slack."""
    edges = [float(value) for value in re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock clk \(rise edge\)", report, re.M)]
    reference = re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+) \^ reference/CLK ", report, re.M)
    crpr = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", report, re.M)
    budget = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+output external delay", report, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", report, re.M)
    if len(edges) != 2 or len(reference) != 1 or not (crpr and budget and slack):
        raise ValueError("report not read:\n" + report)
    return float(reference[0]) - edges[1], float(crpr.group(1)), float(budget.group(1)), float(slack.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder for the logs; a temporary one by default")
    args = parser.parse_args()

    timers = {"OpenROAD": ("signoff", "openroad -exit -no_init -threads 1"),
              "layout tool": ("layout", check_env().get("CHECK_PNR", ""))}
    if not timers["layout tool"][1]:
        print("no layout tool command (CHECK_PNR)")
        return 1

    out = args.out or tempfile.mkdtemp(prefix="reference_pin_")
    os.makedirs(out, exist_ok=True)
    rows = []
    tree = {}
    for timer, (short, command) in timers.items():
        for check, side, corner in CHECKS:
            env = dict(os.environ, READING_LEFS=" ".join(lefs()), READING_LIBS=" ".join(libraries(corner)), READING_SIDE=side)
            log = os.path.join(out, f"{short}_{check}.log")
            try:
                result = subprocess.run(shlex.split(command) + ["tests/reference_pin/readings.tcl"], cwd=ROOT, env=env,
                                        capture_output=True, text=True, timeout=300)
            except subprocess.TimeoutExpired:
                print(f"{timer}, {check}: no result after 300 s")
                return 1
            with open(log, "w") as handle:
                handle.write(result.stdout + result.stderr)
            try:
                if result.returncode != 0:
                    raise ValueError(f"status {result.returncode}")
                arrivals = {pin: arrival(text) for pin, text in sections(result.stdout, "ARRIVAL").items()}
                early, late = arrivals["reference/CLK"]
                tree.setdefault(corner, arrivals)
                for label, report in sections(result.stdout, "REPORT").items():
                    taken, crpr, budget, slack = capture(report)
                    if abs(taken - early) <= TOLERANCE_PS:
                        which = "early"
                    elif abs(taken - late) <= TOLERANCE_PS:
                        which = "late"
                    else:
                        raise ValueError(f"{label}: the reference is taken at {taken} ps, neither {early} nor {late}")
                    rows.append((timer, check, corner, label.split()[1], early, late, taken, which, crpr, budget, slack))
            except (ValueError, KeyError) as error:
                print(f"{timer}, {check}: {error} ({log})")
                return 1

    print("Reference pin reference/CLK, in ps: its early and late clock arrival, the one each timer takes, "
          "its CRPR and external delay lines, and the slack")
    print(f"{'timer':<12} {'check':<6} {'corner':<6} {'port':<9} {'early':>8} {'late':>8} {'taken':>8} {'':<6} "
          f"{'CRPR':>7} {'external':>9} {'slack':>8}")
    for timer, check, corner, port, early, late, taken, which, crpr, budget, slack in rows:
        print(f"{timer:<12} {check:<6} {corner:<6} {port:<9} {early:8.3f} {late:8.3f} {taken:8.3f} {which:<6} "
              f"{crpr:7.3f} {budget:9.3f} {slack:8.3f}")
    for corner, arrivals in tree.items():
        for pin in ("clkbuf_root/Y", "clkbuf_near/Y"):
            print(f"{corner} clock arrival at {pin}: {arrivals[pin][0]:.3f} early, {arrivals[pin][1]:.3f} late")
    print(f"logs in {out}")
    return 0 if len(rows) == 2 * len(CHECKS) * len(timers) else 1


if __name__ == "__main__":
    sys.exit(main())

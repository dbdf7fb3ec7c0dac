"""The idle_gap run on the frozen RTL, a listed miss of the frozen design."""

import os
import re
import shutil
import subprocess

import pytest

from checks_env import ROOT, check_env

SIMULATE = os.path.join(ROOT, "tools", "checks", "simulate.sh")
BENCH_LIST = os.path.join(ROOT, "tb", "bench.f")
RUN = "idle_gap"
HELD = "row beat held while the engine is idle"

# Last body beats of rows 1 to 5 (D = 64) and 10 and 11 (D = 1,024), each
# offered after an odd number of idle source cycles
KNOWN_HOLDS = [367, 498, 628, 762, 894, 2601, 3353]

MISS = ("listed miss of the frozen RTL: the west port holds the last body beat of a gapped row "
        "sent into an idle engine. If this passes, the miss is gone, and the record of revision "
        "key's function (section A gap that holds an idle row) and the cases README must be updated.")


class IdleRowHeld(Exception):
    pass


def run_bench(log):
    env = check_env()
    simulator = env.get("SIM_EXE", "")
    if not simulator or shutil.which(simulator) is None:
        pytest.fail(f"simulator {simulator or '(SIM_EXE unset)'} not found, so the run cannot be checked")
    subprocess.run([SIMULATE, str(log), BENCH_LIST, "sge_tb", "x", f"+test={RUN}", "+period_ns=1.0"],
                   cwd=ROOT, env=env, timeout=300)
    assert log.exists(), f"no simulation log at {log}"
    return log.read_text()


@pytest.mark.xfail(strict=True, raises=IdleRowHeld, reason=MISS)
def test_idle_gap_on_frozen_rtl(tmp_path):
    output = run_bench(tmp_path / f"{RUN}.log")
    failures = [line for line in output.splitlines() if line.startswith("BENCH FAIL: ")]
    if "BENCH PASS" in output and not failures:
        return

    # Anything but the known holds is a new fault, not the listed miss
    holds = [int(match.group(1)) for line in failures
             if (match := re.fullmatch(r"BENCH FAIL: cycle (\d+): " + HELD, line))]
    others = [line for line in failures if HELD not in line]
    assert not others, "\n".join(others)
    assert holds == KNOWN_HOLDS, f"holds at cycles {holds}, listed {KNOWN_HOLDS}"
    assert f"{len(KNOWN_HOLDS)} errors" in output and output.rstrip().endswith("BENCH FAIL"), output[-2000:]
    raise IdleRowHeld(f"{len(holds)} rows held for one cycle, at cycles {holds}")

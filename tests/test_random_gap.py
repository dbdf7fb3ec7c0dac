"""The random_gap run on revision key's RTL, which still holds gapped idle rows, and on revision ready's."""

import os
import re
import shutil
import subprocess

import pytest

from checks_env import ROOT, check_env

SIMULATE = os.path.join(ROOT, "tools", "checks", "simulate.sh")
BENCH_LIST = os.path.join(ROOT, "tb", "bench.f")
RUN = "random_gap"
HELD = "row beat held while the engine is idle"
TIMED = "45 rows sent into an idle engine were timed"

# Last body beats of the idle rows offered after an odd number of idle source
# cycles: rows 0, 15 and 25 at D = 1,024, and 32, 47, 49, 50, 76 and 85 at D = 64
KNOWN_HOLDS = [842, 11671, 19703, 23139, 25063, 25441, 25592, 28378, 29872]

MISS = ("listed miss of revision key's RTL: the west port holds the last body beat of a gapped row "
        "sent into an idle engine. If this passes, the miss is gone, and the random_gap run record "
        "and the cases README must be updated.")


class IdleRowHeld(Exception):
    pass


@pytest.fixture(scope="module")
def build(tmp_path_factory):
    return tmp_path_factory.mktemp("build")


def patched_list(build, revision):
    # The patched copies are made in the test's own folder, so a stale or
    # shared build/ cannot stand in for the series in the tree
    subprocess.run(["make", "-s", f"BUILD={build}", f"{build}/source_{revision}/applied",
                    f"REVISION={revision}", "LEVEL=sge_ingress"], cwd=ROOT, check=True, timeout=300)
    source = build / f"source_{revision}" / "rtl"
    with open(BENCH_LIST) as handle:
        lines = handle.read().splitlines()
    lines = [re.sub(r"^rtl/(ingress|common)/", lambda match: f"{source}/{match.group(1)}/", line) for line in lines]
    assert sum(line.startswith(str(source)) for line in lines) == 17, "bench list does not name the ingress files"
    filelist = build / f"{revision}.f"
    filelist.write_text("\n".join(lines) + "\n")
    return filelist


def run_bench(log, filelist):
    env = check_env()
    simulator = env.get("SIM_EXE", "")
    if not simulator or shutil.which(simulator) is None:
        pytest.fail(f"simulator {simulator or '(SIM_EXE unset)'} not found, so the run cannot be checked")
    subprocess.run([SIMULATE, str(log), str(filelist), "sge_tb", "x", f"+test={RUN}", "+period_ns=1.0"],
                   cwd=ROOT, env=env, timeout=300)
    assert log.exists(), f"no simulation log at {log}"
    return log.read_text()


def failures(output):
    return [line for line in output.splitlines() if line.startswith("BENCH FAIL")]


@pytest.mark.xfail(strict=True, raises=IdleRowHeld, reason=MISS)
def test_random_gap_on_revision_key(build, tmp_path):
    output = run_bench(tmp_path / f"{RUN}_key.log", patched_list(build, "key"))
    if "BENCH PASS" in output and not failures(output):
        return

    # Anything but the known holds is a new fault, not the listed miss
    holds = [int(match.group(1)) for line in failures(output)
             if (match := re.fullmatch(r"BENCH FAIL: cycle (\d+): " + HELD, line))]
    others = [line for line in failures(output) if HELD not in line and line != "BENCH FAIL"]
    assert not others, "\n".join(others)
    assert holds == KNOWN_HOLDS, f"holds at cycles {holds}, listed {KNOWN_HOLDS}"
    assert TIMED in output, output[-2000:]
    assert f"{len(KNOWN_HOLDS)} errors" in output and output.rstrip().endswith("BENCH FAIL"), output[-2000:]
    raise IdleRowHeld(f"{len(holds)} rows held for one cycle, at cycles {holds}")


def test_random_gap_on_revision_ready(build, tmp_path):
    output = run_bench(tmp_path / f"{RUN}_ready.log", patched_list(build, "ready"))
    assert not failures(output), "\n".join(failures(output))
    assert TIMED in output and ", 0 errors" in output, output[-2000:]
    assert output.rstrip().endswith("BENCH PASS"), output[-2000:]

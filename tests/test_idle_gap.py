"""The idle_gap run on the frozen RTL and on revisions dir, key and ready."""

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
IDLE_ROWS = 13

# Last body beats of rows 1 to 5 (D = 64) and 10 and 11 (D = 1,024), each
# offered after an odd number of idle source cycles
KNOWN_HOLDS = [367, 498, 628, 762, 894, 2601, 3353]

MISS = ("listed miss of the frozen RTL and of revisions dir and key: the west port holds the last body beat "
        "of a gapped row sent into an idle engine. If this passes, the miss is gone on this RTL, and the "
        "records of revisions key and ready (sections The idle_gap run and Simulation) and the cases README "
        "must be updated.")


class IdleRowHeld(Exception):
    pass


@pytest.fixture(scope="module")
def sources(tmp_path_factory):
    """RTL roots by revision, the patched ones made by the project's make rule in a folder of the test's own."""
    build = tmp_path_factory.mktemp("build")
    roots = {"frozen": ROOT}
    for revision in ("dir", "key", "ready"):
        subprocess.run(["make", "-s", f"BUILD={build}", f"{build}/source_{revision}/applied", f"REVISION={revision}"],
                       cwd=ROOT, check=True, timeout=300)
        roots[revision] = str(build / f"source_{revision}")
    return roots


def bench_list(rtl_root, path):
    with open(BENCH_LIST) as handle:
        entries = handle.read().splitlines()
    lines = [os.path.join(rtl_root, entry) if entry.startswith("rtl/") else entry for entry in entries]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def run_bench(rtl_root, folder):
    env = check_env()
    simulator = env.get("SIM_EXE", "")
    if not simulator or shutil.which(simulator) is None:
        pytest.fail(f"simulator {simulator or '(SIM_EXE unset)'} not found, so the run cannot be checked")
    log = folder / f"{RUN}.log"
    filelist = bench_list(rtl_root, folder / "bench.f")
    subprocess.run([SIMULATE, str(log), filelist, "sge_tb", "x", f"+test={RUN}", "+period_ns=1.0"],
                   cwd=ROOT, env=env, timeout=300)
    assert log.exists(), f"no simulation log at {log}"
    return log.read_text()


@pytest.mark.xfail(strict=True, raises=IdleRowHeld, reason=MISS)
@pytest.mark.parametrize("revision", ["frozen", "dir", "key"])
def test_idle_gap_holds(sources, tmp_path, revision):
    output = run_bench(sources[revision], tmp_path)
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


def test_idle_gap_on_ready_rtl(sources, tmp_path):
    output = run_bench(sources["ready"], tmp_path)
    failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
    assert not failures, "\n".join(failures[:10])
    assert f"{IDLE_ROWS} rows sent into an idle engine were timed" in output, output[-2000:]
    assert "0 errors" in output and output.rstrip().endswith("BENCH PASS"), output[-2000:]

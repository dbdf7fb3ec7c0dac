"""The decode's unit bench of revision dir on a patched copy of the RTL, and its failure on two mutants."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "checks", "simulate.sh")
BENCH = os.path.join(ROOT, "tests", "unit", "direction_take.sv")
PATCHES = os.path.join(ROOT, "eco", "dir")
PARSE = "rtl/ingress/ing_parse.sv"

MUTANTS = {
    "barrier_direct": ("!in_body && !barrier_clear_q;", "!in_body && !config_clear;"),
    "load_in_body": ("valid_seen && !in_body && !ready_q", "valid_seen && !ready_q"),
}


def patched_copy(folder):
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for name in sorted(os.listdir(PATCHES)):
        if name.endswith(".patch"):
            with open(os.path.join(PATCHES, name)) as handle:
                subprocess.run(["patch", "-s", "-d", folder, "-p1"], stdin=handle, check=True)


def run_bench(folder):
    filelist = os.path.join(folder, "unit.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join([os.path.join(folder, "rtl/common/sge_fp32_div.sv"),
                                os.path.join(folder, PARSE), BENCH]) + "\n")
    log = os.path.join(folder, "unit.log")
    result = subprocess.run([SIMULATE, log, filelist, "direction_take", "x"], cwd=ROOT, timeout=600)
    with open(log) as handle:
        return result.returncode, handle.read()


@pytest.fixture(scope="module")
def source(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("source_dir"))
    patched_copy(folder)
    return folder


def test_patched_decode_passes(source):
    status, output = run_bench(source)
    assert status == 0 and "UNIT PASS" in output, output[-2000:]


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_mutant_fails(source, tmp_path, name):
    before, after = MUTANTS[name]
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(str(tmp_path), "rtl"))
    path = os.path.join(str(tmp_path), PARSE)
    with open(path) as handle:
        text = handle.read()
    assert text.count(before) == 1
    with open(path, "w") as handle:
        handle.write(text.replace(before, after))
    status, output = run_bench(str(tmp_path))
    assert status != 0 and "UNIT FAIL" in output, output[-2000:]

"""Revision ready's mutants, the decode's unit bench and the body count proof on patched copies."""

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from mutate_direction import apply_edit  # noqa: E402
from mutate_ready import MUTANTS, PATCH, PROBES, added_lines, mutate, run_count_proof, run_unit  # noqa: E402

SERIES = [os.path.join(ROOT, "eco", "dir", "direction.patch"), os.path.join(ROOT, "eco", "key", "key.patch"), PATCH]


def patched_copy(folder, series):
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for patch in series:
        subprocess.run(["patch", "-s", "-d", folder, "-p1", "-i", patch], check=True)


@pytest.fixture(scope="module")
def source(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("source_ready"))
    patched_copy(folder, SERIES)
    return folder


@pytest.fixture(scope="module")
def source_key(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("source_key"))
    patched_copy(folder, SERIES[:2])
    return folder


@pytest.fixture(scope="module")
def added():
    with open(PATCH) as handle:
        return added_lines(handle.read())


def test_patch_touches_ready_only(added):
    code = [line.strip() for line in added["rtl/ingress/ing_parse.sv"]
            if line.strip() and not line.strip().startswith("//")]
    assert list(added) == ["rtl/ingress/ing_parse.sv"]
    takes = [line for line in code if "<=" in line]
    assert len(code) == 6 and len(takes) == 2 and all(line.endswith("body_next_ready;") for line in takes)


def test_every_mutant_applies(source, added):
    names = [mutant.name for mutant in MUTANTS + PROBES]
    assert len(names) == len(set(names))
    for mutant in MUTANTS + PROBES:
        texts = {}
        for edit in mutant.edits:
            with open(os.path.join(source, edit.file)) as handle:
                before = texts.get(edit.file) or handle.read()
            texts[edit.file] = apply_edit(before, edit, added)
            assert texts[edit.file] != before, mutant.name


def test_unit_bench_passes(source, tmp_path):
    status, message = run_unit_on(source, tmp_path)
    assert status == "pass", message


@pytest.mark.parametrize("name", ["owed_open", "gap_dropped", "valid_late"])
def test_unit_bench_kills(source, added, tmp_path, name):
    mutant = next(mutant for mutant in MUTANTS if mutant.name == name)
    mutate(source, str(tmp_path / "copy"), mutant, added)
    status, _ = run_unit_on(str(tmp_path / "copy"), tmp_path)
    assert status == "fail"


def test_unit_bench_fails_on_revision_key(source_key, tmp_path):
    status, message = run_unit_on(source_key, tmp_path)
    assert status == "fail" and "held 1 cycles on an idle engine" in message


def test_count_proof(source, source_key, tmp_path):
    if shutil.which("sby") is None:
        pytest.fail("sby is not on PATH, so the count proof cannot run")
    results = {}
    for name, folder in [("ready", source), ("key", source_key)]:
        work = tmp_path / name
        shutil.copytree(os.path.join(folder, "rtl"), work / "rtl")
        results[name] = run_count_proof(str(work), 600)
    assert results == {"ready": "proved", "key": "fails ready_rule"}


def run_unit_on(folder, scratch):
    # The bench's logs go beside the copy, never into the shared source
    work = scratch / f"unit_{os.path.basename(folder)}"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(os.path.join(folder, "rtl"), work / "rtl")
    return run_unit(str(work), 600)

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from mutate_direction import (MUTANTS, PATCH, PROBES, Edit, added_lines, apply_edit,  # noqa: E402
                              bench_result, verdict)

PATCH_TEXT = """diff --git a/rtl/a.sv b/rtl/a.sv
--- a/rtl/a.sv
+++ b/rtl/a.sv
@@ -1,3 +1,5 @@
 module a;
-  assign x = y;
+  assign x = y && z;
+  assign w = y;
+  assign v = y;
 endmodule
"""

SOURCE = """module a;
  assign x = y && z;
  assign w = y;
  assign v = y;
  assign u = y;
endmodule
"""


def test_added_lines():
    assert added_lines(PATCH_TEXT) == {"rtl/a.sv": ["  assign x = y && z;", "  assign w = y;", "  assign v = y;"]}


def test_edit_on_added_line():
    added = added_lines(PATCH_TEXT)
    text = apply_edit(SOURCE, Edit("rtl/a.sv", "y && z", "y || z"), added)
    assert "  assign x = y || z;" in text.split("\n")


def test_edit_picks_occurrence():
    added = added_lines(PATCH_TEXT)
    text = apply_edit(SOURCE, Edit("rtl/a.sv", "= y;", "= !y;", 1), added)
    assert text.split("\n")[2:5] == ["  assign w = y;", "  assign v = !y;", "  assign u = y;"]


def test_edit_refuses_old_line():
    added = added_lines(PATCH_TEXT)
    with pytest.raises(ValueError, match="not on 1 added line"):
        apply_edit(SOURCE, Edit("rtl/a.sv", "assign u = y;", "assign u = 1'b0;"), added)
    with pytest.raises(ValueError, match="not on 3 added line"):
        apply_edit(SOURCE, Edit("rtl/a.sv", "= y;", "= !y;", 2), added)


@pytest.mark.skipif(shutil.which("patch") is None, reason="patch is not installed")
def test_every_mutant_applies(tmp_path):
    shutil.copytree(os.path.join(ROOT, "rtl"), tmp_path / "rtl")
    subprocess.run(["patch", "-s", "-p1", "-i", PATCH], cwd=tmp_path, check=True)
    with open(PATCH) as handle:
        added = added_lines(handle.read())
    names = [mutant.name for mutant in MUTANTS + PROBES]
    assert len(names) == len(set(names))
    for mutant in MUTANTS + PROBES:
        texts = {}
        for edit in mutant.edits:
            before = texts.get(edit.file) or (tmp_path / edit.file).read_text()
            texts[edit.file] = apply_edit(before, edit, added)
            assert texts[edit.file] != before, mutant.name


def test_bench_result():
    assert bench_result(0, "cycle 10\nBENCH PASS\n") == ("pass", "")
    assert bench_result(1, "BENCH FAIL: cycle 5: watchdog\nBENCH FAIL\n") == ("fail", "BENCH FAIL: cycle 5: watchdog")
    assert bench_result(0, "no verdict\n") == ("fail", "exit 0, no BENCH PASS")


def test_verdict():
    assert verdict(None) == ("error", [])
    assert verdict({"direction": ("pass", ""), "block": ("pass", "")}) == ("survived", [])
    assert verdict({"direction": ("fail", "x"), "block": ("timeout", "y")}) == ("killed", ["direction", "block"])

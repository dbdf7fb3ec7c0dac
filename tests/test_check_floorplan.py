"""The floorplan check must fail on a rotated macro and on a wrong routing layer."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
LEFS = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", name)
        for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]


def run_check(settings):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge_lane", "--def", os.path.join(CASES, "lane_rotated_macro.def"),
               "--settings", os.path.join(CASES, settings),
               "--chains", os.path.join(CASES, "lane_chains.txt"), "--lef", *LEFS]
    return subprocess.run(command, capture_output=True, text=True)


def test_rotated_macro_fails():
    result = run_check("lane_settings.mk")
    assert result.returncode == 1
    assert "FAIL macro u_stat.g_buffer[0].u_ram.u_macro: FIXED R180" in result.stdout
    assert "PASS top routing layer" in result.stdout


def test_wrong_routing_layer_fails():
    result = run_check("lane_wrong_layer.mk")
    assert result.returncode == 1
    assert "FAIL top routing layer: MAX_ROUTING_LAYER M7, wanted M6" in result.stdout

"""The floorplan check must fail on a rotated macro, a wrong routing layer, a
wrong outline and a wide channel."""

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


def test_top_outline_and_channel_fail():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge", "--def", os.path.join(CASES, "top_wide_channel.def"),
               "--settings", os.path.join(CASES, "top_settings.mk"),
               "--chains", os.path.join(CASES, "lane_chains.txt"),
               "--lef", os.path.join(CASES, "partitions.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL aspect ratio: 353.376 x 239.760 um is 1.4739:1" in result.stdout
    assert "FAIL channels: 1 wider, such as 20.520 um east of u_ingress" in result.stdout
    assert "PASS macro u_lane0" in result.stdout


def test_pin_facing_strap_fails():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge_lane", "--def", os.path.join(CASES, "lane_pin_strap.def"),
               "--settings", os.path.join(CASES, "lane_settings.mk"),
               "--chains", os.path.join(CASES, "lane_chains.txt"), "--lef", *LEFS]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL pins off straps: 1 pins faced by a strap, such as scan_in[3]" in result.stdout


def test_top_wire_inside_partition_fails():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge", "--def", os.path.join(CASES, "top_routed_wires.def"),
               "--routed-def", os.path.join(CASES, "top_routed_wires.def"),
               "--settings", os.path.join(CASES, "top_settings.mk"),
               "--chains", os.path.join(CASES, "lane_chains.txt"),
               "--lef", os.path.join(CASES, "partitions.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL wires over partitions: 3 top-level wire pieces on M1 to M6 inside partitions, " \
        "such as through_m4 on M4 in u_lane0" in result.stdout

import os
import subprocess

from checks_env import ROOT


def check(arguments):
    result = subprocess.run(["python3"] + arguments, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_slvt_over_limit_fails():
    status, output = check(["scripts/check_slvt.py", "heavy=tests/cases/slvt/heavy.def"])
    assert status == 1, output
    assert "40.0% SLVT" in output


def test_slvt_missing_def_fails():
    status, output = check(["scripts/check_slvt.py", "absent=tests/cases/slvt/absent.def"])
    assert status == 1 and "FAIL absent: missing" in output


def test_overlapping_partitions_fail():
    status, output = check(["scripts/check_channels.py", "--def", "tests/cases/channels/overlap.def",
                            "--lef", "tests/cases/channels/blocks.lef"])
    assert status == 1, output
    assert "FAIL u_lane0 to u_lane1: -6.160 um" in output


def test_planned_channels_pass():
    status, output = check(["scripts/check_channels.py", "--def", "tests/cases/channels/apart.def",
                            "--lef", "tests/cases/channels/blocks.lef"])
    assert status == 0, output
    assert "6.480 um" in output

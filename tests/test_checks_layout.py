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

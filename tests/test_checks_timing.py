from checks_env import run

DESIGN = ["--level", "tiny_top", "--netlists", "tests/cases/timing/tiny_top.v",
          "--sdc", "tests/cases/timing/tiny_top.sdc"]


def test_flat_fails_on_path_across_partition(tmp_path):
    status, output = run(["scripts/check_timing.py", "flat", *DESIGN, "--boundary", "u_part"], tmp_path)
    assert status == 1, output
    assert "FAIL 875 MHz func SS: setup through the inputs of u_part" in output
    assert "FAIL 910 MHz func SS setup WNS" in output


def test_910_fails_on_negative_setup(tmp_path):
    status, output = run(["scripts/check_timing.py", "910", *DESIGN], tmp_path)
    assert status == 1, output
    assert "FAIL tiny_top at 910 MHz" in output


def test_clock_fails_without_tree(tmp_path):
    status, output = run(["scripts/check_timing.py", "clock", *DESIGN], tmp_path)
    assert status == 1, output
    assert "clock tree not built" in output


def test_missing_parasitics_fail(tmp_path):
    status, output = run(["scripts/check_timing.py", "910", *DESIGN, "--spef", "=build/absent.spef"], tmp_path)
    assert status == 1 and "FAIL missing build/absent.spef" in output

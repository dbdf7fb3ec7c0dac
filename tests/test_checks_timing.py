from checks_env import run

NETLIST = ["--level", "tiny_top", "--netlists", "tests/cases/timing/tiny_top.v"]
SDC_875 = ["--sdc", "tests/cases/timing/tiny_top.sdc"]
SDC_910 = ["--sdc-910", "tests/cases/timing/tiny_top_910.sdc"]
DESIGN = NETLIST + SDC_875 + SDC_910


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


def test_flat_910_alone_fails_on_path_across_partition(tmp_path):
    status, output = run(["scripts/check_timing.py", "flat", *NETLIST, *SDC_910, "--boundary", "u_part"], tmp_path)
    assert status == 1, output
    assert "FAIL 910 MHz func SS: setup through the inputs of u_part" in output
    assert "875 MHz" not in output


def test_flat_fails_on_875_constraints_given_as_910(tmp_path):
    status, output = run(["scripts/check_timing.py", "flat", *NETLIST, "--sdc-910", "tests/cases/timing/tiny_top.sdc"],
                         tmp_path)
    assert status == 1, output
    assert "not the 1098.9 ps of 910 MHz" in output


def test_910_fails_without_its_constraints(tmp_path):
    status, output = run(["scripts/check_timing.py", "910", *NETLIST, *SDC_875], tmp_path)
    assert status == 1 and "FAIL 910: no constraints given" in output


def test_flat_fails_on_missing_corner_extraction(tmp_path):
    (tmp_path / "SS.spef").write_text("")
    spef = f"={tmp_path}/{{corner}}.spef"
    status, output = run(["scripts/check_timing.py", "flat", *DESIGN, "--spef", spef], tmp_path / "out")
    assert status == 1, output
    assert f"FAIL missing {tmp_path}/FF.spef: the FF sessions read this extraction" in output
    assert "SS.spef" not in output


def test_flat_fails_on_missing_named_path(tmp_path):
    # r0 registers d, so no path runs from d through the partition to r1
    path = "d_through_part=d,u_part/b0/Y,r1/D"
    status, output = run(["scripts/check_timing.py", "flat", *NETLIST, *SDC_910, "--path", path], tmp_path)
    assert status == 1, output
    assert "FAIL 910 MHz func SS: no setup path d_through_part" in output
    assert "FAIL 910 MHz func FF: no hold path d_through_part" in output


def test_flat_refuses_malformed_named_path(tmp_path):
    status, output = run(["scripts/check_timing.py", "flat", *DESIGN, "--path", "d_to_r0=d,r0/D"], tmp_path)
    assert status == 1 and "FAIL --path d_to_r0=d,r0/D: give NAME=FROM,THROUGH,TO" in output

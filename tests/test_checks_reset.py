from checks_env import run


def test_lane_gate_closed_in_reset_fails(tmp_path):
    status, output = run(["scripts/check_reset.py", "--patch", "tests/cases/reset/lane_gate.patch",
                          "--seeds", "1"], tmp_path)
    assert status == 1, output
    assert "RESET_MONITOR u_lane0.rg_valid is x" in output
    assert output.strip().endswith("0 passed, 2 failed")


def test_missing_netlist_fails(tmp_path):
    status, output = run(["scripts/check_reset.py", "--seeds", "1",
                          "--netlist", "final=build/absent/sge.v"], tmp_path)
    assert status == 1 and "FAIL final: missing" in output

from checks_env import run

CASES = "tests/cases/scan"


def scan(chains, tmp_path):
    return run(["scripts/check_scan.py", "--level", "tiny", "--netlist", f"{CASES}/tiny.v",
                "--chains", f"{CASES}/{chains}"], tmp_path)


def test_chains_as_stitched_pass(tmp_path):
    status, output = scan("good.txt", tmp_path)
    assert status == 0, output
    assert output.strip().endswith("2 passed, 0 failed")


def test_flops_out_of_order_fail(tmp_path):
    status, output = scan("crossed.txt", tmp_path)
    assert status == 1, output
    assert "FAIL chain 1" in output and "hold other bits" in output


def test_chain_shorter_than_stitched_fails(tmp_path):
    status, output = scan("short.txt", tmp_path)
    assert status == 1, output
    assert "arrives after 3 shifts" in output


def test_missing_netlist_fails(tmp_path):
    status, output = run(["scripts/check_scan.py", "--level", "tiny", "--netlist", f"{CASES}/absent.v",
                          "--chains", f"{CASES}/good.txt"], tmp_path)
    assert status == 1 and "FAIL missing" in output

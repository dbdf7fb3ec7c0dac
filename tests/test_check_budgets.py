import os
import re

from checks_env import run

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CASE = ["scripts/check_budgets.py", "--level", "refpin", "--netlists", "tests/reference_pin/refpin.v",
        "--lefs", f"{PLATFORM}/lef/asap7_tech_1x_201209.lef", f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "--libs", f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{{corner}}_nldm_220122.lib.gz",
        f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_{{corner}}_nldm_220123.lib"]


def test_budgets_met_on_the_strict_reading_pass(tmp_path):
    status, output = run(CASE + ["--sdc", "tests/reference_pin/refpin.sdc"], tmp_path)
    assert status == 0, output
    assert re.search(r"^setup\s+out_far\s+1\s+313\.3\s+339\.7\s+-26\.4\s+9\.5\s+313\.3", output, re.M), output
    assert re.search(r"^hold\s+out_far\s+1\s+9\.4\s+20\.1\s+-10\.7\s+4\.1\s+9\.4", output, re.M), output
    assert output.rstrip().endswith("0 failed")


def test_budget_met_by_signoff_and_missed_strictly_fails(tmp_path):
    status, output = run(CASE + ["--sdc", "tests/reference_pin/refpin_tight.sdc"], tmp_path)
    assert status == 1, output
    assert "FAIL refpin setup SS out_far: strict slack -11.7 ps on out_far" in output
    assert re.search(r"^setup\s+out_far\s+1\s+-11\.7\s+14\.7\s", output, re.M), output
    assert output.rstrip().endswith("1 failed")


def test_missing_corner_extraction_fails(tmp_path):
    (tmp_path / "SS.spef").write_text("")
    status, output = run(CASE + ["--sdc", "tests/reference_pin/refpin.sdc", "--spef", f"{tmp_path}/{{corner}}.spef"],
                         tmp_path / "out")
    assert status == 1, output
    assert f"FAIL missing {tmp_path}/FF.spef" in output


def test_budgets_on_two_reference_pins_fail(tmp_path):
    sdc = tmp_path / "two_references.sdc"
    sdc.write_text("source tests/reference_pin/refpin.sdc\n"
                   "set_output_delay -clock clk -reference_pin [get_pins launch_near/CLK] -max 600 [get_ports out_near]\n")
    status, output = run(CASE + ["--sdc", str(sdc)], tmp_path / "out")
    assert status == 1, output
    assert "session ended with status" in output and "reference pins" in output


def test_session_out_of_time_fails(tmp_path):
    status, output = run(CASE + ["--sdc", "tests/reference_pin/refpin.sdc", "--timeout", "0"], tmp_path)
    assert status == 1, output
    assert "no result after 0 s" in output


def test_reference_picks_of_both_timers_are_reported(tmp_path):
    # The layout tool lacks OpenSTA's inner commands, so this SDC gives it
    # another reference register than sign-off's timer, as at_mean_arrival may.
    with open("tests/reference_pin/refpin.sdc") as handle:
        body = handle.read().replace("[get_pins reference/CLK]", "[get_pins $::pick]")
    sdc = tmp_path / "two_picks.sdc"
    sdc.write_text('set ::pick [expr {[info commands ::sta::set_input_delay_cmd] eq "" ? "launch_far/CLK" : "reference/CLK"}]\n'
                   + body)
    status, output = run(CASE + ["--sdc", str(sdc), "--revision", "dir"], tmp_path / "out")
    assert status == 0, output
    assert "Reference registers of refpin of revision dir at 1000 MHz" in output
    assert "setup SS sign-off    reference/CLK: 314.35 / 350.26 (layout tool 314.35 / 350.26)" in output
    assert "setup SS layout tool launch_far/CLK: 197.48 / 220.01" in output
    assert "setup SS difference -116.87 early, -130.25 late, -123.56 mean, over 5 ps" in output
    assert re.search(r"^hold FF difference .* mean, over 5 ps$", output, re.M), output


def test_same_reference_pick_is_reported(tmp_path):
    status, output = run(CASE + ["--sdc", "tests/reference_pin/refpin.sdc"], tmp_path)
    assert status == 0, output
    assert "hold FF layout tool reference/CLK: 131.48 / 146.32 (the same register)" in output
    assert "hold FF difference +0.00 early, +0.00 late, +0.00 mean\n" in output

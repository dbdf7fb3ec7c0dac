import difflib
import os

from checks_env import ROOT, run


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


def test_register_without_reset_fails(tmp_path):
    source = "rtl/ingress/ing_parse.sv"
    with open(os.path.join(ROOT, source)) as handle:
        lines = handle.readlines()
    text = "".join(lines)
    reset = ("    if (!rst_n) begin\n      row_count <= 32'd0;\n    end else if (block_header) begin\n")
    assert reset in text
    changed = text.replace(reset, "    if (block_header) begin\n").splitlines(keepends=True)
    patch = tmp_path / "row_count.patch"
    patch.write_text("".join(difflib.unified_diff(lines, changed, f"a/{source}", f"b/{source}")))
    status, output = run(["scripts/check_reset.py", "--patch", str(patch), "--seeds", "1",
                          "--registers", "u_ingress.u_parse.row_count[0]=0", "u_ingress.u_parse.scale[0]"],
                         tmp_path / "out")
    assert status == 1, output
    assert "REGISTER_MONITOR u_ingress.u_parse.row_count[0] is x" in output


def test_register_off_its_reset_value_fails(tmp_path):
    status, output = run(["scripts/check_reset.py", "--seeds", "1",
                          "--registers", "u_ingress.u_parse.column_base[0]=1"], tmp_path)
    assert status == 1, output
    assert "REGISTER_MONITOR u_ingress.u_parse.column_base[0] is 0 in reset" in output
    assert output.strip().endswith("0 passed, 2 failed")


def test_register_missing_from_netlist_fails(tmp_path):
    netlist = tmp_path / "sge_ingress.v"
    netlist.write_text("module sge_ingress (clk);\n  input clk;\n  SDFHx1_ASAP7_75t_R \\u_parse.valid_q$_DFF_P_  (.CLK(clk));\n"
                       "endmodule\n")
    status, output = run(["scripts/check_reset.py", "--seeds", "1", "--netlist", f"patched={netlist}",
                          "--registers", "u_ingress.u_parse.column_base[0]=0"], tmp_path / "out")
    assert status == 1, output
    assert "FAIL patched: 0 registers named u_parse.column_base[0] in the netlists" in output
    assert output.strip().endswith("2 passed, 1 failed")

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


# A lane partition whose chain starts with a retiming flop, which takes the
# chain at D and SI, below a top that puts its chain on the top's scan ports 1
SCAN_NETLIST = """module tiny_lane (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n0, n1, n2;
  SDFHx1_ASAP7_75t_R retime (.CLK(clk), .D(scan_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(n1), .SE(scan_en), .SI(n0), .QN(n1));
  SDFHx1_ASAP7_75t_R last (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(n2));
  BUFx2_ASAP7_75t_R out (.A(n2), .Y(scan_out[0]));
endmodule

module tiny_scan (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  tiny_lane u_lane0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(scan_out[1]));
  BUFx2_ASAP7_75t_R loop (.A(scan_in[0]), .Y(scan_out[0]));
endmodule
"""
SCAN_SDC = """set shift [expr {$::sdc_mode eq "shift"}]
create_clock -name clk -period [expr {$shift ? 10000.0 : 1142.8}] [get_ports clk]
set_input_delay -clock clk -max 570 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 100 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 515 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]
"""


def chain_paths(tmp_path, flops):
    (tmp_path / "tiny_scan.v").write_text(SCAN_NETLIST)
    (tmp_path / "tiny_scan.sdc").write_text(SCAN_SDC)
    chains = tmp_path / "chains.txt"
    chains.write_text(f"chain 0 scan_in[0] scan_out[0] {len(flops)}\n" + "".join(f"  {flop}\n" for flop in flops))
    return run(["scripts/check_timing.py", "flat", "--level", "tiny_scan", "--netlists", str(tmp_path / "tiny_scan.v"),
                "--sdc", str(tmp_path / "tiny_scan.sdc"), "--chain-paths", f"u_lane0={chains},1"], tmp_path / "out")


def test_chain_paths_from_the_list_pass(tmp_path):
    status, output = chain_paths(tmp_path, ["retime", "first", "last"])
    assert status == 0, output
    assert "PASS 875 MHz func SS: setup of path lane0_scan_in_0" in output
    assert "PASS 875 MHz func FF: hold of path lane0_scan_out_0" in output
    assert "scan_in[1] -> u_lane0/retime/" in output and "u_lane0/last/QN -> scan_out[1]" in output


def test_chain_list_without_its_retiming_flop_fails(tmp_path):
    status, output = chain_paths(tmp_path, ["first", "last"])
    assert status == 1, output
    assert "FAIL 875 MHz func SS: no setup path lane0_scan_in_0" in output
    assert "FAIL 875 MHz func FF: no hold path lane0_scan_in_0" in output
    assert "PASS 875 MHz func SS: setup of path lane0_scan_out_0" in output

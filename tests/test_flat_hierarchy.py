import os
import re
import sys

import pytest

from checks_env import ROOT, check_env, run

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from flat_hierarchy import stages  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LEFS = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef", f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"{PLATFORM}/lef/fakeram_256x64.lef"]

REPORT = """Startpoint: r0 (rising edge-triggered flip-flop clocked by clk)
Endpoint: r1 (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

   Delay     Time   Description
-----------------------------------------------------------
   0.000    0.000   clock clk (rise edge)
   0.000    0.000   clock source latency
  20.000   20.000 ^ r0/CLK (DFFHQNx1_ASAP7_75t_R)
  50.000   70.000 v r0/QN (DFFHQNx1_ASAP7_75t_R)
   1.000   71.000 v r1/D (DFFHQNx1_ASAP7_75t_R)
           71.000   data arrival time

1000.000 1000.000   clock clk (rise edge)
   0.000 1000.000   clock source latency
  20.000 1020.000 ^ r1/CLK (DFFHQNx1_ASAP7_75t_R)
 -35.000  985.000   clock uncertainty
 -15.000  970.000   library setup time
          970.000   data required time
-----------------------------------------------------------
          970.000   data required time
          -71.000   data arrival time
-----------------------------------------------------------
          899.000   slack (MET)
"""


def test_report_is_split_into_stages():
    shares, slack = stages(REPORT, "setup", "r0", "r1/D", [])
    assert slack == 899.0
    assert shares["uncertainty"] == -35.0 and shares["check"] == -15.0
    assert abs(sum(shares.values()) - slack) < 1e-6


def test_tool_message_in_report_fails():
    text = REPORT.replace("Path Type: max\n", "Path Type: max\nWarning: 2 nets have no parasitics.\n")
    with pytest.raises(ValueError, match="unparsed report line"):
        stages(text, "setup", "r0", "r1/D", [])


def test_report_without_path_fails():
    with pytest.raises(ValueError, match="unparsed report line 'No paths found.'"):
        stages("No paths found.\n", "setup", "r0", "r1/D", [])


# Test design
# A top of two registers around one partition. The partition's input
# registers enable a clock gate and address an SRAM, whose read data leaves
# through y. The top is read from a DEF with the partition as a block, and
# the partition's views have one arc each.
def bits(net, width):
    return "{" + ", ".join([net] * width) + "}"


def write_design(folder, gate="enable"):
    read = ", ".join(f"read[{bit}]" for bit in range(63, -1, -1))
    lines = ["module tiny_part (clk, a, y);", "  input clk;", "  input a;", "  output y;",
             "  wire enable, address, gated, held;", "  wire [63:0] read;",
             "  DFFHQNx1_ASAP7_75t_R r_enable (.CLK(clk), .D(a), .QN(enable));"]
    if gate:
        lines += [f"  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA({gate}), .SE(1'b0), .GCLK(gated));",
                  "  DFFHQNx1_ASAP7_75t_R r_held (.CLK(gated), .D(a), .QN(held));"]
    lines += ["  DFFHQNx1_ASAP7_75t_R r_address (.CLK(clk), .D(a), .QN(address));",
              f"  fakeram_256x64 u_macro (.clk(clk), .addr_in({bits('address', 8)}), .wd_in({bits('address', 64)}),"
              f" .we_in(address), .ce_in(1'b1), .rd_out({{{read}}}));",
              "  DFFHQNx1_ASAP7_75t_R r_read (.CLK(clk), .D(read[0]), .QN(y));",
              "endmodule", "",
              "module tiny_top (clk, d, q);", "  input clk;", "  input d;", "  output q;", "  wire launch, crossed;",
              "  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(launch));",
              "  tiny_part u_part (.clk(clk), .a(launch), .y(crossed));",
              "  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(crossed), .QN(q));",
              "endmodule", ""]
    (folder / "tiny.v").write_text("\n".join(lines))

    (folder / "tiny_part.lef").write_text("""VERSION 5.8 ;
MACRO tiny_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
""" + "".join(f"""  PIN {name}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER M4 ;
        RECT {x} 0 {x + 0.1} 0.1 ;
    END
  END {name}
""" for name, direction, use, x in (("clk", "INPUT", "CLOCK", 1), ("a", "INPUT", "SIGNAL", 5), ("y", "OUTPUT", "SIGNAL", 9))) + """END tiny_part
END LIBRARY
""")

    (folder / "tiny_top.def").write_text("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
  - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
  - u_part tiny_part + PLACED ( 20000 20000 ) N ;
  - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 2160 ) N ;
END COMPONENTS
PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
  - d + NET d + DIRECTION INPUT + USE SIGNAL ;
  - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
  - clk ( PIN clk ) ( r0 CLK ) ( u_part clk ) ( r1 CLK ) ;
  - d ( PIN d ) ( r0 D ) ;
  - launch ( r0 QN ) ( u_part a ) ;
  - crossed ( u_part y ) ( r1 D ) ;
  - q ( r1 QN ) ( PIN q ) ;
END NETS
END DESIGN
""")

    for role, scale in (("slow", 1.0), ("fast", 0.6)):
        (folder / f"tiny_part_{role}.lib").write_text(f"""library (tiny_part_{role}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;
  cell (tiny_part) {{
    area : 400;
    pin (clk) {{ direction : input; clock : true; capacitance : 1; }}
    pin (a) {{
      direction : input; capacitance : 1;
      timing () {{ related_pin : "clk"; timing_type : setup_rising;
        rise_constraint (scalar) {{ values ("{20 * scale}"); }} fall_constraint (scalar) {{ values ("{20 * scale}"); }} }}
      timing () {{ related_pin : "clk"; timing_type : hold_rising;
        rise_constraint (scalar) {{ values ("{5 * scale}"); }} fall_constraint (scalar) {{ values ("{5 * scale}"); }} }}
    }}
    pin (y) {{
      direction : output;
      timing () {{ related_pin : "clk"; timing_type : rising_edge;
        cell_rise (scalar) {{ values ("{300 * scale}"); }} cell_fall (scalar) {{ values ("{300 * scale}"); }}
        rise_transition (scalar) {{ values ("20"); }} fall_transition (scalar) {{ values ("20"); }} }}
    }}
  }}
}}
""")

    # One wire a level, the input port's
    part_loads = ["r_enable:D", "r_address:D"] + (["r_held:D"] if gate else [])
    for name, loads in (("top", ["r0:D"]), ("part", part_loads)):
        port = "d" if name == "top" else "a"
        net = f"*D_NET {port} 0.5\n*CONN\n*P {port} I\n" + "".join(f"*I {load} I\n" for load in loads)
        net += f"*CAP\n1 {port} 0.5\n*RES\n" + "".join(f"{index} {port} {load} 1.0\n" for index, load in enumerate(loads, 1))
        net += "*END\n"
        for corner in ("SS", "FF"):
            (folder / f"{name}_{corner}.spef").write_text(f"""*SPEF "IEEE 1481-1998"
*DESIGN "tiny_{name}"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

""" + net)

    budgets = """create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk -max {input} [get_ports {{{inputs}}}]
set_input_delay -clock clk -min 0 [get_ports {{{inputs}}}]
set_output_delay -clock clk -max {output} [get_ports {{{outputs}}}]
set_output_delay -clock clk -min 0 [get_ports {{{outputs}}}]
"""
    (folder / "tiny_top.sdc").write_text(budgets.format(input=500, output=450, inputs="d", outputs="q"))
    (folder / "tiny_part.sdc").write_text(budgets.format(input=600, output=600, inputs="a", outputs="y"))


def arguments(folder, timers):
    return ["scripts/flat_hierarchy.py", "--top", "tiny_top", "--netlists", f"{folder}/tiny.v",
            "--spef", f"={folder}/top_{{corner}}.spef", f"u_part={folder}/part_{{corner}}.spef",
            "--top-def", f"{folder}/tiny_top.def", "--lefs", *LEFS, f"{folder}/tiny_part.lef",
            "--views", f"{folder}/tiny_part_{{role}}.lib", "--sdc", f"{folder}/tiny_top.sdc",
            "--part-netlists", f"tiny_part={folder}/tiny.v", "--part-spef", f"tiny_part={folder}/part_{{corner}}.spef",
            "--part-sdc", f"tiny_part={folder}/tiny_part.sdc", "--part-lefs", *LEFS,
            "--macros", "fakeram_256x64", "--partitions", "u_part", "--count", "2", "--timers", *timers]


def layout_timer():
    return f"layout={check_env()['CHECK_PNR']}"


def test_every_kind_is_read_on_both_timers(tmp_path):
    write_design(tmp_path)
    status, output = run(arguments(tmp_path, [layout_timer(), "signoff=openroad -exit -no_init -threads 2"]),
                         tmp_path / "out")
    assert status == 0, output
    for kind in ("SRAM clock to data out", "SRAM address", "SRAM data in", "clock-gate enable",
                 "partition input", "partition output"):
        assert f"PASS setup {kind}: 1 of 1 worst paths read flat and in the hierarchy" in output
        assert f"PASS hold {kind}: 1 of 1 worst paths read flat and in the hierarchy" in output
    assert "setup, partition output, tiny_part: top more pessimistic than flat" in output
    assert output.rstrip().splitlines()[-1] == "13 passed, 0 failed"


def test_design_without_clock_gate_fails(tmp_path):
    write_design(tmp_path, gate=None)
    status, output = run(arguments(tmp_path, [layout_timer()]), tmp_path / "out")
    assert status == 1, output
    assert "FAIL setup SS: no pins of kind gate_enable (clock-gate enable) in the design" in output
    assert "FAIL hold clock-gate enable: 0 of 0 worst paths read flat and in the hierarchy" in output
    assert re.fullmatch(r"\d+ passed, [1-9]\d* failed", output.rstrip().splitlines()[-1])


def test_clock_gate_without_enable_path_fails(tmp_path):
    write_design(tmp_path, gate="1'b1")
    status, output = run(arguments(tmp_path, [layout_timer()]), tmp_path / "out")
    assert status == 1, output
    assert "FAIL setup SS: no path of kind gate_enable (clock-gate enable) in tiny_part" in output
    assert "FAIL hold FF: no path of kind gate_enable (clock-gate enable) in tiny_part" in output


def test_missing_partition_constraints_fail(tmp_path):
    write_design(tmp_path)
    (tmp_path / "tiny_part.sdc").unlink()
    status, output = run(arguments(tmp_path, [layout_timer()]), tmp_path / "out")
    assert status == 1, output
    assert output.rstrip().splitlines()[-2:] == [f"FAIL missing {tmp_path}/tiny_part.sdc", "0 passed, 1 failed"]

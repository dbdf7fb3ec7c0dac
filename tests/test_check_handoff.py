import hashlib
import json
import os
import shutil
import subprocess

import pytest

from checks_env import ROOT

LEVEL = "tiny_top"
NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBS = {corner: [f"{NLDM}/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
                 f"{NLDM}/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"] for corner in ("SS", "TT", "FF")}

PLAIN_SDC = """\
# Created by write_sdc
current_design tiny_top
create_clock -name clk -period 1142.8000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 570.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r1/CLK}] [get_ports {d}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r1/CLK}] [get_ports {d}]
set_output_delay 515.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r1/CLK}] [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {d}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
"""


# Three routing layers: signals up to M2 and the power grid on M3
TECH_LEF = """\
VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
  SPACING 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  PROPERTY LEF58_SPACING " SPACING 0.03 ENDOFLINE 0.0375 WITHIN 0.04 ; " ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.04 ;
END M3
END LIBRARY
"""

# The M2 window of pin d is the pin grown by 0.048 um across the west edge
# and by M2's spacing of 0.018 um along it.
BLOCKED_LEF = f"""\
# written by hand
VERSION 5.8 ;
MACRO {LEVEL}
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  0 4 0.1 4.024 ;
    END
  END d
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M3 ;
        RECT  4 0.5 5 7.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 10 8 ;
    LAYER M2 ;
      RECT  0 0 10 3.982 ;
      RECT  0.148 3.982 10 4.042 ;
      RECT  0 4.042 10 8 ;
    LAYER M3 ;
      RECT  0 0 10 0.5 ;
      RECT  0 0.5 4 7.5 ;
      RECT  5 0.5 10 7.5 ;
      RECT  0 7.5 10 8 ;
  END
END {LEVEL}
END LIBRARY
"""


def make_tree(root):
    folder = root / LEVEL
    folder.mkdir(parents=True)
    (folder / f"{LEVEL}.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58" + bytes(58))
    (folder / f"{LEVEL}.lef").write_text(BLOCKED_LEF)
    (root / "tech.lef").write_text(TECH_LEF)
    for view in ("slow", "typical", "fast"):
        (folder / f"{LEVEL}_{view}.lib").write_text(f"library ({LEVEL}_{view}) {{\n  cell ({LEVEL}) {{\n  }}\n}}\n")
    shutil.copy(os.path.join(ROOT, "tests/cases/timing/tiny_top.v"), folder / f"{LEVEL}.v")
    for corner in LIBS:
        (folder / f"{LEVEL}_{corner}.spef").write_text(f'*SPEF "ieee 1481-1999"\n*DESIGN "{LEVEL}"\n')
    for mode in ("func", "shift"):
        (folder / f"{LEVEL}_{mode}.sdc").write_text(PLAIN_SDC)
    return folder


def outputs(root):
    command = ["python3", "scripts/check_handoff.py", "outputs", "--dir", str(root), "--levels", LEVEL, "--jobs", "2",
               "--tech-lef", str(root / "tech.lef"), "--top-layer", LEVEL, "M2", "--grid-layers", LEVEL, "M1", "M3"]
    for corner, libs in LIBS.items():
        command += [f"--libs-{corner.lower()}", *libs]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def tree(tmp_path):
    return make_tree(tmp_path), tmp_path


def test_plain_views_pass(tree):
    folder, root = tree
    status, output = outputs(root)
    assert status == 0, output
    assert f"PASS {LEVEL}/{LEVEL}_func.sdc at FF: reads back, clock periods 1142.8" in output
    assert f"PASS {LEVEL}/{LEVEL}.lef M2: free area 0 um^2 outside 1 signal pin windows" in output
    assert f"PASS {LEVEL}/{LEVEL}.lef M3: free area 0 um^2 outside 1 supply pin shapes" in output
    assert "22 passed, 0 failed" in output


def test_missing_and_empty_files_fail(tree):
    folder, root = tree
    (folder / f"{LEVEL}.lef").unlink()
    (folder / f"{LEVEL}_TT.spef").write_text("")
    status, output = outputs(root)
    assert status == 1, output
    assert f"FAIL {LEVEL}/{LEVEL}.lef: missing" in output
    assert f"FAIL {LEVEL}/{LEVEL}_TT.spef: empty" in output


def test_lef_with_a_gap_fails(tree):
    folder, root = tree
    (folder / f"{LEVEL}.lef").write_text(BLOCKED_LEF.replace("RECT  0.148 3.982 10 4.042", "RECT  0.2 3.982 10 4.042"))
    status, output = outputs(root)
    assert status == 1, output
    assert f"FAIL {LEVEL}/{LEVEL}.lef M2: free area 0.00312 um^2 outside 1 signal pin windows, first at (0.148, 3.982)" \
        in output
    assert f"PASS {LEVEL}/{LEVEL}.lef M3:" in output


def test_lef_without_obstruction_or_unreadable_fails(tree):
    folder, root = tree
    (folder / f"{LEVEL}.lef").write_text(BLOCKED_LEF.replace("    LAYER M1 ;\n      RECT  0 0 10 8 ;\n", ""))
    status, output = outputs(root)
    assert status == 1, output
    assert f"FAIL {LEVEL}/{LEVEL}.lef M1: no obstruction" in output

    (folder / f"{LEVEL}.lef").write_text(BLOCKED_LEF.replace("RECT  0 4.042 10 8", "RECT  0 4.042 10"))
    status, output = outputs(root)
    assert status == 1, output
    assert f"FAIL {LEVEL}/{LEVEL}.lef: cannot be read" in output


def test_sdc_that_sources_a_file_fails(tree):
    folder, root = tree
    sourced = PLAIN_SDC.replace("set_input_delay 570", "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n"
                                "set_input_delay {*}$outside 570", 1)
    (folder / f"{LEVEL}_func.sdc").write_text(sourced)
    status, output = outputs(root)
    assert status == 1, output
    assert "source reference" in output and "/opt reference" in output
    assert "'set' is not a plain SDC command" in output and "variable" in output


def test_unknown_port_fails_read_back(tree):
    folder, root = tree
    (folder / f"{LEVEL}_shift.sdc").write_text(PLAIN_SDC + "set_load -pin_load 10.0000 [get_ports {nothere}]\n")
    status, output = outputs(root)
    assert status == 1, output
    assert f"FAIL {LEVEL}/{LEVEL}_shift.sdc at SS:" in output
    assert f"PASS {LEVEL}/{LEVEL}_func.sdc at SS: reads back" in output


def test_slow_library_driving_cell_fails_at_fast_corner(tree):
    folder, root = tree
    slow = PLAIN_SDC.replace("set_driving_cell ", "set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 ")
    (folder / f"{LEVEL}_func.sdc").write_text(slow)
    status, output = outputs(root)
    assert status == 1, output
    assert f"PASS {LEVEL}/{LEVEL}_func.sdc at SS: reads back" in output
    assert f"FAIL {LEVEL}/{LEVEL}_func.sdc at FF:" in output


def test_layout_that_sign_off_did_not_read_fails(tmp_path):
    layout = tmp_path / "6_final.def"
    layout.write_text("DESIGN tiny_top ;\n")
    read = hashlib.sha256(layout.read_bytes()).hexdigest()
    report = tmp_path / "report.json"
    command = ["python3", "scripts/check_handoff.py", "inputs", "--run", str(report), str(layout)]

    report.write_text(json.dumps({"inputs": {"build/6_final.def": read}}))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout

    layout.write_text("DESIGN tiny_top ;\nCOMPONENTS 1 ;\n")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "not read by the sign-off run" in result.stdout

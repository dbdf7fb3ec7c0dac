"""The floorplan check must fail on a rotated macro, a wrong routing layer, a
wrong outline and a wide channel, in the portrait outline too, and on a routed
layout whose spare cells take it over its utilization target."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
LEFS = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", name)
        for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]


def run_check(settings):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge_lane", "--def", os.path.join(CASES, "lane_rotated_macro.def"),
               "--settings", os.path.join(CASES, settings),
               "--chains", os.path.join(CASES, "lane_chains.txt"), "--lef", *LEFS]
    return subprocess.run(command, capture_output=True, text=True)


def test_rotated_macro_fails():
    result = run_check("lane_settings.mk")
    assert result.returncode == 1
    assert "FAIL macro u_stat.g_buffer[0].u_ram.u_macro: FIXED R180" in result.stdout
    assert "PASS top routing layer" in result.stdout


def test_wrong_routing_layer_fails():
    result = run_check("lane_wrong_layer.mk")
    assert result.returncode == 1
    assert "FAIL top routing layer: MAX_ROUTING_LAYER M7, wanted M6" in result.stdout


def test_top_outline_and_channel_fail():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge", "--def", os.path.join(CASES, "top_wide_channel.def"),
               "--settings", os.path.join(CASES, "top_settings.mk"),
               "--chains", os.path.join(CASES, "lane_chains.txt"),
               "--lef", os.path.join(CASES, "partitions.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL aspect ratio: 353.376 x 239.760 um is 1.4739:1" in result.stdout
    assert "FAIL channels: 1 wider, such as 20.520 um east of u_ingress" in result.stdout
    assert "PASS macro u_lane0" in result.stdout


def test_pin_facing_strap_fails():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge_lane", "--def", os.path.join(CASES, "lane_pin_strap.def"),
               "--settings", os.path.join(CASES, "lane_settings.mk"),
               "--chains", os.path.join(CASES, "lane_chains.txt"), "--lef", *LEFS]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL pins off straps: 1 pins faced by a strap, such as scan_in[3]" in result.stdout


def test_top_wire_inside_partition_fails():
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", "sge", "--def", os.path.join(CASES, "top_routed_wires.def"),
               "--routed-def", os.path.join(CASES, "top_routed_wires.def"),
               "--settings", os.path.join(CASES, "top_settings.mk"),
               "--chains", os.path.join(CASES, "lane_chains.txt"),
               "--lef", os.path.join(CASES, "partitions.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL wires over partitions: 3 top-level wire pieces on M1 to M6 inside partitions, " \
        "such as through_m4 on M4 in u_lane0" in result.stdout


# Derivative tall: the portrait outline, and the routed layout with spare cells

TALL_PARTITIONS = """VERSION 5.8 ;
MACRO sge_ingress
  CLASS BLOCK ;
  SIZE 36.72 BY 354.24 ;
END sge_ingress
MACRO sge_lane
  CLASS BLOCK ;
  SIZE 168.912 BY 82.08 ;
END sge_lane
END LIBRARY
"""


def portrait_top(tmp_path, width=239760, height=358560, lane3_y=8640):
    lanes = "".join(f"    - u_lane{lane} sge_lane + FIXED ( 48816 {8640 + (3 - lane) * 88560 if lane < 3 else lane3_y} ) N ;\n"
                    for lane in range(4))
    design = tmp_path / "top.def"
    design.write_text(f"VERSION 5.8 ;\nDESIGN sge ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                      f"DIEAREA ( 0 0 ) ( {width} {height} ) ;\nCOMPONENTS 5 ;\n"
                      f"    - u_ingress sge_ingress + FIXED ( 5616 2160 ) N ;\n{lanes}END COMPONENTS\nEND DESIGN\n")
    lef = tmp_path / "partitions.lef"
    lef.write_text(TALL_PARTITIONS)
    settings = tmp_path / "settings.mk"
    settings.write_text(f"export CORE_AREA = 2.16 2.16 {width / 1000 - 2.16:.3f} {height / 1000 - 2.16:.3f}\n"
                        "export MAX_ROUTING_LAYER = M7\nexport SCAN_CHAINS = 2\n")
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "sge",
               "--def", str(design), "--settings", str(settings), "--chains", os.path.join(CASES, "lane_chains.txt"),
               "--lef", str(lef), "--routed", "--portrait"]
    return subprocess.run(command, capture_output=True, text=True)


def test_portrait_outline_passes(tmp_path):
    result = portrait_top(tmp_path)
    assert "PASS outline: 239.760 x 358.560 um is 1:1.4955, wanted 1:1.5 long from south to north" in result.stdout
    assert "PASS channels: every channel between partitions at most 12 um" in result.stdout


def test_landscape_die_fails_the_portrait_outline(tmp_path):
    result = portrait_top(tmp_path, width=359424, height=239760)
    assert result.returncode == 1
    assert "FAIL outline: 359.424 x 239.760 um is 1:0.6671, wanted 1:1.5" in result.stdout


def test_portrait_outline_off_by_more_than_half_a_percent_fails(tmp_path):
    result = portrait_top(tmp_path, height=362880)
    assert result.returncode == 1
    assert "FAIL outline: 239.760 x 362.880 um is 1:1.5135" in result.stdout


def test_wide_channel_between_portrait_lanes_fails(tmp_path):
    result = portrait_top(tmp_path, lane3_y=2160)
    assert result.returncode == 1
    assert "FAIL channels: 1 wider, such as 12.960 um north of u_lane3" in result.stdout


# A routed lane core of 100 um2: 52 logic cells of 1 um2, two chained flops and
# a spare flop, fill over 40 um2, and spare gates
ROUTED_CELLS = """VERSION 5.8 ;
MACRO LOGIC
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END LOGIC
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END SDFHx1_ASAP7_75t_R
MACRO FILL
  CLASS CORE SPACER ;
  SIZE 8.0 BY 1.0 ;
END FILL
END LIBRARY
"""


def routed_lane(tmp_path, spare_gates, flops=("chained_0", "chained_1", "spare_flop")):
    cells = ([(f"u_logic_{index}", "LOGIC") for index in range(50)] + [(name, "SDFHx1_ASAP7_75t_R") for name in flops]
             + [(f"spare_{index}", "LOGIC") for index in range(spare_gates)]
             + [(f"FILLER_{index}", "FILL") for index in range(5)])
    design = tmp_path / "lane.def"
    design.write_text("VERSION 5.8 ;\nDESIGN sge_lane ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
                      f"COMPONENTS {len(cells)} ;\n"
                      + "".join(f"    - {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master in cells)
                      + "END COMPONENTS\nEND DESIGN\n")
    (tmp_path / "cells.lef").write_text(ROUTED_CELLS)
    (tmp_path / "settings.mk").write_text("export CORE_AREA = 0 0 10 10\nexport MAX_ROUTING_LAYER = M6\n"
                                          "export SCAN_CHAINS = 4\n")
    (tmp_path / "chains.txt").write_text("chain 0 scan_in[0] scan_out[0] 2\n  chained_0\n  chained_1\n"
                                         "chain 1 scan_in[1] scan_out[1] 0\nchain 2 scan_in[2] scan_out[2] 0\n"
                                         "chain 3 scan_in[3] scan_out[3] 0\n")
    (tmp_path / "spares.tsv").write_text("".join(f"spare_{index}\tLOGIC\t0.000\t0.000\n" for index in range(spare_gates))
                                         + "spare_flop\tSDFHx1_ASAP7_75t_R\t0.000\t0.000\n")
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "sge_lane",
               "--def", str(design), "--settings", str(tmp_path / "settings.mk"), "--chains", str(tmp_path / "chains.txt"),
               "--lef", str(tmp_path / "cells.lef"), "--routed", "--spares", str(tmp_path / "spares.tsv")]
    return subprocess.run(command, capture_output=True, text=True)


def test_routed_utilization_leaves_fill_out_and_shows_spares(tmp_path):
    result = routed_lane(tmp_path, spare_gates=2)
    assert "PASS utilization: 55.0% against 52.0% to 56.0% (routed, target 54%)" in result.stdout
    assert "utilization without spares: 52.0%, the 3 spare cells take 3.0 um2, 3.00 points of the 55.0%" in result.stdout
    assert "PASS scan chains: 4 chains of 2, 0, 0, 0 flops, wanted 4 holding all 2 (the 1 spare flops left out)" \
        in result.stdout


def test_spares_over_the_utilization_target_fail(tmp_path):
    result = routed_lane(tmp_path, spare_gates=6)
    assert result.returncode == 1
    assert "FAIL utilization: 59.0% against 52.0% to 56.0% (routed, target 54%)" in result.stdout
    assert "utilization without spares: 52.0%" in result.stdout


def test_flop_outside_the_chains_fails_beside_spares(tmp_path):
    result = routed_lane(tmp_path, spare_gates=2, flops=("chained_0", "chained_1", "spare_flop", "lost"))
    assert result.returncode == 1
    assert "FAIL scan chains: 4 chains of 2, 0, 0, 0 flops, wanted 4 holding all 3 (the 1 spare flops left out)" \
        in result.stdout


def test_tall_channels_read_the_spare_stage_and_fail_on_a_landscape_die(tmp_path):
    build = tmp_path / "build"
    for level, die in (("sge_lane", "168912 82080"), ("sge_ingress", "36720 354240"), ("sge", "359424 239760")):
        rounds = build / level / "ecotall" / "round1"
        rounds.mkdir(parents=True)
        (build / level / "ecotall" / f"{level}.def").write_text(
            f"VERSION 5.8 ;\nDESIGN {level} ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {die} ) ;\n"
            "COMPONENTS 1 ;\n    - u_logic INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
        (rounds / "scan_chains.txt").write_text("")
        (rounds / "patch_cells.tsv").write_text("")
    for part in ("sge_lane", "sge_ingress"):
        views = build / f"{part}_tall" / "layout" / "views"
        views.mkdir(parents=True)
        (views / f"{part}.lef").write_text(TALL_PARTITIONS.replace("END LIBRARY\n", ""))
    result = subprocess.run(["make", f"BUILD={build}", "check-channels", "REVISION=tall"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode != 0
    report = (build / "checks_tall" / "channels.rpt").read_text()
    assert "FAIL utilization: 0.0% against 52.0% to 56.0% (routed, target 54%)" in report
    assert "utilization without spares: 0.0%, the 0 spare cells take 0.0 um2" in report
    assert "FAIL outline: 359.424 x 239.760 um is 1:0.6671, wanted 1:1.5 long from south to north" in report
    log = (build / "checks_tall" / "floorplan_sge.log").read_text()
    assert f"--def {build}/sge/ecotall/sge.def --routed" in log and "flow/sge_tall/config.mk" in log

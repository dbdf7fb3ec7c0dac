import subprocess

from checks_env import ROOT

# A start of 98 logic cells, a clock buffer, a clock gate, a macro, two taps
# and fill. Its 101 counted instances allow two added buffers.
START = ([("ram", "fakeram_256x64", 40000, 0, "FIXED"), ("tap0", "TAPCELL_ASAP7_75t_R", 0, 0, "FIXED"),
          ("tap1", "TAPCELL_ASAP7_75t_R", 0, 270, "FIXED"), ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 500, 270, "PLACED"),
          ("u_gate", "ICGx1_ASAP7_75t_R", 700, 270, "PLACED")]
         + [(f"u{index}", "NAND2xp5_ASAP7_75t_R", 1000 + 216 * index, 540, "PLACED") for index in range(98)]
         + [(f"FILLER_{index}", "DECAPx10_ASAP7_75t_R", 1000 + 594 * index, 810, "PLACED") for index in range(5)])

# The gate's output is only known as a clock cell by the net it drives.
NETS = ["- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK",
        "- clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate CLK ) ( ram clk ) + USE CLOCK\n      + ROUTED M2 ( 500 300 ) ( 700 * )",
        "- gated_clk ( u_gate GCLK ) ( u1 A ) + USE CLOCK",
        "- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL"]


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN eco ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 10000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, status in components:
        place = "+ UNPLACED" if status == "UNPLACED" else f"+ {status} ( {x} {y} ) N"
        lines.append(f"    - {name} {master} + SOURCE DIST {place} ;")
    lines += ["END COMPONENTS", "SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER ;", "END SPECIALNETS",
              f"NETS {len(NETS)} ;"] + [f"    {net} ;" for net in NETS] + ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return str(path)


def check(tmp_path, eco, options=()):
    start = write_def(tmp_path / "start.def", START)
    changed = write_def(tmp_path / "eco.def", eco)
    result = subprocess.run(["python3", "scripts/check_eco.py", f"eco={start},{changed}", *options], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def moved(components, name, dx):
    return [(entry[0], entry[1], entry[2] + dx, entry[3], entry[4]) if entry[0] == name else entry
            for entry in components]


def buffers(count):
    return [(f"rebuffer{index}", "BUFx4_ASAP7_75t_SL", 2000 + 216 * index, 1080, "PLACED") for index in range(count)]


def test_allowed_changes_pass(tmp_path):
    eco = moved(START, "u7", 4990)
    eco = [(name, "NAND2x1p5_ASAP7_75t_SL", x, y, status) if name == "u8" else (name, master, x, y, status)
           for name, master, x, y, status in eco]
    eco = [entry for entry in eco if not entry[0].startswith("FILLER")] + buffers(2)
    status, output = check(tmp_path, eco)
    assert status == 0, output
    assert "largest move 4.990 um" in output and "2 added instances" in output


def test_move_over_limit_fails(tmp_path):
    status, output = check(tmp_path, moved(START, "u7", 5100))
    assert status == 1, output
    assert "FAIL eco: largest move 5.100 um, limit 5 um (u7)" in output


def test_moved_macro_fails(tmp_path):
    status, output = check(tmp_path, moved(START, "ram", -6000))
    assert status == 1 and "FAIL eco: largest move 6.000 um" in output


def test_removed_cell_fails(tmp_path):
    status, output = check(tmp_path, [entry for entry in START if entry[0] != "u3"])
    assert status == 1, output
    assert "FAIL eco: 1 of the start's instances are missing from the ECO database (u3)" in output


def test_added_inverter_fails(tmp_path):
    status, output = check(tmp_path, START + [("split1", "INVx2_ASAP7_75t_R", 3000, 1080, "PLACED")])
    assert status == 1, output
    assert "FAIL eco: 1 of the added cells are no buffers (split1 INVx2_ASAP7_75t_R)" in output


def test_buffers_over_limit_fail(tmp_path):
    status, output = check(tmp_path, START + buffers(3))
    assert status == 1, output
    assert "FAIL eco: 3 added instances (2.97%), limit 2 (2% of the start's 101)" in output


def test_unplaced_cell_fails(tmp_path):
    eco = [(name, master, x, y, "UNPLACED" if name == "u5" else status) for name, master, x, y, status in START]
    status, output = check(tmp_path, eco)
    assert status == 1 and "component u5 (NAND2xp5_ASAP7_75t_R) is not placed" in output


def test_missing_eco_def_fails(tmp_path):
    start = write_def(tmp_path / "start.def", START)
    result = subprocess.run(["python3", "scripts/check_eco.py", f"eco={start},{tmp_path}/absent.def"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 1 and "FAIL eco:" in result.stdout and "absent.def" in result.stdout


def test_short_components_section_fails(tmp_path):
    start = write_def(tmp_path / "start.def", START)
    eco = tmp_path / "eco.def"
    eco.write_text((tmp_path / "start.def").read_text().replace(f"COMPONENTS {len(START)} ;", f"COMPONENTS {len(START) + 1} ;"))
    result = subprocess.run(["python3", "scripts/check_eco.py", f"eco={start},{eco}"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 1 and "components read" in result.stdout


def test_moved_clock_buffer_fails(tmp_path):
    status, output = check(tmp_path, moved(START, "clkbuf_0_clk", 54))
    assert status == 1, output
    assert "FAIL eco: 2 clock cells, 1 added, removed, resized or moved (clkbuf_0_clk" in output


def test_resized_clock_gate_fails(tmp_path):
    eco = [(name, "ICGx2_ASAP7_75t_R", x, y, status) if name == "u_gate" else (name, master, x, y, status)
           for name, master, x, y, status in START]
    status, output = check(tmp_path, eco)
    assert status == 1, output
    assert "(u_gate ICGx1_ASAP7_75t_R -> ICGx2_ASAP7_75t_R)" in output


# A functional patch: u3's cone is replaced by two new gates and a register.
PATCH_CELLS = [("dir_patch_1", "NAND3x1_ASAP7_75t_SL", 3000, 1080), ("dir_patch_2", "AO22x1_ASAP7_75t_R", 3216, 1080),
               ("u_parse.direction_rows$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 3500, 1080)]


def patched(tmp_path, eco, replaced=("u3",)):
    cells = tmp_path / "patch_cells.tsv"
    cells.write_text("".join(f"{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\n" for name, master, x, y in PATCH_CELLS))
    removed = tmp_path / "patch_removed.txt"
    removed.write_text("".join(f"{name}\n" for name in replaced))
    return check(tmp_path, eco, ["--patch", f"eco={cells},{removed}"])


def patch_result(components=START, removed=("u3",)):
    return [entry for entry in components if entry[0] not in removed] + [(*cell, "PLACED") for cell in PATCH_CELLS]


def test_patch_as_listed_passes(tmp_path):
    status, output = patched(tmp_path, patch_result() + buffers(2))
    assert status == 0, output
    assert "patch: 3 new cells (2.97% of the start's 101 instances), 1 replaced (u3)" in output
    assert "PASS eco: 2 added instances (1.98%)" in output


def test_patch_keeping_replaced_cell_fails(tmp_path):
    status, output = patched(tmp_path, patch_result(removed=()))
    assert status == 1, output
    assert "FAIL eco: 0 of the 1 replaced cells are gone from the ECO database (u3)" in output


def test_patch_with_unlisted_removed_cell_fails(tmp_path):
    status, output = patched(tmp_path, patch_result(removed=("u3", "u4")))
    assert status == 1, output
    assert "FAIL eco: 1 of the start's instances are missing from the ECO database (u4)" in output


def test_patch_with_unlisted_logic_cell_fails(tmp_path):
    status, output = patched(tmp_path, patch_result() + [("dir_patch_9", "NOR2x1_ASAP7_75t_SL", 3800, 1080, "PLACED")])
    assert status == 1, output
    assert "FAIL eco: 1 of the added cells are no buffers (dir_patch_9 NOR2x1_ASAP7_75t_SL)" in output


def test_patch_moving_clock_buffer_fails(tmp_path):
    status, output = patched(tmp_path, moved(patch_result(), "clkbuf_0_clk", 216))
    assert status == 1, output
    assert "FAIL eco: 2 clock cells, 1 added, removed, resized or moved" in output


def test_level_taken_as_it_is_with_a_change_fails(tmp_path):
    status, output = check(tmp_path, START, ["--same", "eco"])
    assert status == 0 and "PASS eco: taken as it is, 0 changes against its start" in output
    status, output = check(tmp_path, moved(START, "u9", 54), ["--same", "eco"])
    assert status == 1 and "FAIL eco: taken as it is, 1 changes against its start" in output


# Derivative tall: each level's spare stage against its own routed layout
SPARES = [("spare_grid_0_0_tie", "TIELOx1_ASAP7_75t_L", 4000, 1080), ("spare_grid_0_0_0", "NAND2x1_ASAP7_75t_L", 4216, 1080)]


def tall_build(tmp_path, eco_of_level):
    build = tmp_path / "build"
    for level in ("sge_lane", "sge_ingress", "sge"):
        layout = build / f"{level}_tall/layout/results/asap7/{level}_tall/base"
        rounds = build / level / "ecotall/round1"
        layout.mkdir(parents=True)
        rounds.mkdir(parents=True)
        write_def(layout / "6_final.def", START)
        write_def(build / level / "ecotall" / f"{level}.def", eco_of_level(level))
        (rounds / "patch_cells.tsv").write_text(
            "".join(f"{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\n" for name, master, x, y in SPARES))
        (rounds / "patch_removed.txt").write_text("")
    result = subprocess.run(["make", "-s", f"BUILD={build}", "check-eco", "REVISION=tall"], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_tall_spare_stage_against_its_layout_passes(tmp_path):
    status, output = tall_build(tmp_path, lambda level: START + [(*cell, "PLACED") for cell in SPARES] + buffers(1))
    assert status == 0, output
    assert f"sge_ingress_tall/layout/results/asap7/sge_ingress_tall/base/6_final.def -> {tmp_path}/build/sge_ingress/ecotall/sge_ingress.def" in output
    assert "PASS sge: 2 of the patch's 2 cells are new in the ECO database" in output


def test_tall_spare_missing_from_a_level_fails(tmp_path):
    status, output = tall_build(tmp_path, lambda level: START + [(*cell, "PLACED") for cell in SPARES[:1 if level == "sge_lane" else 2]])
    assert status != 0, output
    assert "FAIL sge_lane: 1 of the patch's 2 cells are new in the ECO database (spare_grid_0_0_0)" in output
    assert "PASS sge_ingress: 2 of the patch's 2 cells are new in the ECO database" in output


def test_tall_spare_stage_moving_a_cell_fails(tmp_path):
    status, output = tall_build(tmp_path, lambda level: moved(START, "u7", 5400) + [(*cell, "PLACED") for cell in SPARES])
    assert status != 0, output
    assert "FAIL sge_ingress: largest move 5.400 um, limit 5 um (u7)" in output

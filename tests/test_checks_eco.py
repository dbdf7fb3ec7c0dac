import subprocess

from checks_env import ROOT

# A start of 100 logic cells, a macro, two taps and fill. Its 101 counted
# instances allow two added buffers.
START = ([("ram", "fakeram_256x64", 40000, 0, "FIXED"), ("tap0", "TAPCELL_ASAP7_75t_R", 0, 0, "FIXED"),
          ("tap1", "TAPCELL_ASAP7_75t_R", 0, 270, "FIXED")]
         + [(f"u{index}", "NAND2xp5_ASAP7_75t_R", 1000 + 216 * index, 540, "PLACED") for index in range(100)]
         + [(f"FILLER_{index}", "DECAPx10_ASAP7_75t_R", 1000 + 594 * index, 810, "PLACED") for index in range(5)])


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN eco ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 10000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, status in components:
        place = "+ UNPLACED" if status == "UNPLACED" else f"+ {status} ( {x} {y} ) N"
        lines.append(f"    - {name} {master} + SOURCE DIST {place} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return str(path)


def check(tmp_path, eco):
    start = write_def(tmp_path / "start.def", START)
    changed = write_def(tmp_path / "eco.def", eco)
    result = subprocess.run(["python3", "scripts/check_eco.py", f"eco={start},{changed}"], cwd=ROOT,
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

import json
import subprocess

from checks_env import ROOT

FIGURES = {"power_mw": 10.0, "internal_power_mw": 6.0, "switching_power_mw": 2.0, "leakage_power_mw": 0.5,
           "macro_power_mw": 4.0, "workload_ns": 1000.0}
INSTANCES = [("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"),
             ("u1", "INVx1_ASAP7_75t_R", "0", "0", "1e-6", "1e-6"),
             ("u2", "INVx1_ASAP7_75t_SL", "0", "0", "4e-6", "4e-6"),
             ("u3", "NAND2xp5_ASAP7_75t_L", "0", "0", "2e-6", "2e-6"),
             ("ram", "fakeram_256x64", "0", "0", "1e-4", "1e-4")]


def write_run(folder, figures=FIGURES, instances=True):
    (folder / "power").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    if instances:
        (folder / "power" / "instances.tsv").write_text("\n".join("\t".join(row) for row in INSTANCES) + "\n")
    return str(folder)


def table(*runs):
    result = subprocess.run(["python3", "scripts/power_table.py", *runs], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_classes(tmp_path):
    code, text = table(f"1000:lane={write_run(tmp_path / 'run')}")
    assert code == 0, text
    row = text.splitlines()[2].split()
    assert row[7:13] == ["1.00", "(1)", "2.00", "(1)", "4.00", "(1)"]
    assert text.strip().endswith("1 passed, 0 failed")


def test_missing_instances(tmp_path):
    code, text = table(f"1000:lane={write_run(tmp_path / 'run', instances=False)}")
    assert code == 1 and "FAIL 1000:lane" in text


def test_missing_figure(tmp_path):
    figures = {key: value for key, value in FIGURES.items() if key != "leakage_power_mw"}
    code, text = table(f"1000:lane={write_run(tmp_path / 'run', figures=figures)}")
    assert code == 1 and "leakage_power_mw" in text

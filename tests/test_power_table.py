import json
import subprocess

from checks_env import ROOT

# Standard cells of 4 mW internal, 2 mW switching and 7 uW leakage, and an
# SRAM of 2.1 mW by its Liberty view with 1.9 mW configured on top of it
FIGURES = {"power_mw": 10.007, "internal_power_mw": 6.0, "switching_power_mw": 2.0, "leakage_power_mw": 0.107,
           "macro_power_mw": 4.0, "workload_ns": 1000.0}
INSTANCES = [("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"),
             ("u1", "INVx1_ASAP7_75t_R", "1e-3", "5e-4", "1e-6", "1.501e-3"),
             ("u2", "INVx1_ASAP7_75t_SL", "2e-3", "5e-4", "4e-6", "2.504e-3"),
             ("u3", "NAND2xp5_ASAP7_75t_L", "1e-3", "1e-3", "2e-6", "2.002e-3"),
             ("ram", "fakeram_256x64", "2e-3", "0", "1e-4", "2.1e-3")]

# A top of two such lanes and 1 mW of its own standard cells
TOP_FIGURES = {"power_mw": 21.014, "internal_power_mw": 0.8, "switching_power_mw": 0.2, "leakage_power_mw": 0.0,
               "macro_power_mw": 20.014, "workload_ns": 1000.0}
TOP_INSTANCES = [INSTANCES[0], ("u1", "INVx1_ASAP7_75t_R", "8e-4", "2e-4", "0", "1e-3"),
                 ("u_lane0", "sge_lane", "0", "0", "0", "0"), ("u_lane1", "sge_lane", "0", "0", "0", "0")]


def write_run(folder, figures=FIGURES, instances=INSTANCES):
    (folder / "power").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    if instances:
        (folder / "power" / "instances.tsv").write_text("\n".join("\t".join(row) for row in instances) + "\n")
    return str(folder)


def table(*runs):
    result = subprocess.run(["python3", "scripts/power_table.py", *runs], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def row(text, label):
    return next(line.split() for line in text.splitlines() if line.split() and line.split()[0] == label)


def test_columns_add_up(tmp_path):
    code, text = table(f"1000:sge_lane={write_run(tmp_path / 'run')}")
    assert code == 0, text
    assert row(text, "1000:sge_lane")[1:16] == ["10.007", "4.000", "2.000", "0.007", "2.100", "1.900", "0.000",
                                                "40.0%", "1000", "1.00", "(1)", "2.00", "(1)", "4.00", "(1)"]
    assert text.strip().endswith("1 passed, 0 failed")


def test_top_counts_its_partitions(tmp_path):
    lane = write_run(tmp_path / "lane")
    top = write_run(tmp_path / "top", TOP_FIGURES, TOP_INSTANCES)
    code, text = table(f"1000:sge_lane={lane}", f"1000:sge={top}")
    assert code == 0, text
    assert row(text, "1000:sge")[1:10] == ["21.014", "0.800", "0.200", "0.000", "0.000", "0.000", "20.014",
                                           "38.1%", "1000"]


def test_top_without_its_partitions_run_fails(tmp_path):
    top = write_run(tmp_path / "top", TOP_FIGURES, TOP_INSTANCES)
    code, text = table(f"1000:sge={top}")
    assert code == 1 and "FAIL 1000:sge: no run of sge_lane at 1000 in the table" in text


def test_total_that_is_not_the_parts_fails(tmp_path):
    code, text = table(f"1000:sge_lane={write_run(tmp_path / 'run', {**FIGURES, 'power_mw': 12.0})}")
    assert code == 1, text
    assert "FAIL 1000:sge_lane: the total 12.000 mW is not the standard cells' 6.007 and the macros' 4.000" in text


def test_missing_instances(tmp_path):
    code, text = table(f"1000:lane={write_run(tmp_path / 'run', instances=None)}")
    assert code == 1 and "FAIL 1000:lane" in text


def test_missing_figure(tmp_path):
    figures = {key: value for key, value in FIGURES.items() if key != "leakage_power_mw"}
    code, text = table(f"1000:lane={write_run(tmp_path / 'run', figures=figures)}")
    assert code == 1 and "leakage_power_mw" in text

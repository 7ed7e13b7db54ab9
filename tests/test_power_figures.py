# ------------------------------------------------------------------------------
# test_power_figures.py  Power figures of two runs on good and broken reports
# ------------------------------------------------------------------------------

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_figures.py")

FIGURES = {"power_mw": 150.0, "internal_power_mw": 40.0, "switching_power_mw": 12.0, "leakage_power_mw": 3.0,
           "clock_power_mw": 6.0, "sequential_power_mw": 15.0, "combinational_power_mw": 11.0,
           "macro_power_mw": 118.0, "pad_power_mw": 0.0, "workload_ns": 381000.0, "workload_energy_nj": 57150.0}


def report(period_ns, scale=1.0, layout="aa"):
    return {
        "name": "aaf",
        "inputs": {"build/pnr/final.def": layout},
        "checks": {"power": {
            "status": "pass",
            "seconds": 900.0,
            "items": [{"name": "period/clk", "status": "pass",
                       "text": f"the workload test=workload runs clk at {period_ns} ns, "
                               f"and the mode func signs it off at {period_ns} ns"}],
            "figures": {name: {"value": value * scale, "recorded": name == "power_mw", "scale": None}
                        for name, value in FIGURES.items()},
        }},
    }


def write(tmp_path, name, content):
    path = tmp_path / name
    path.write_text(json.dumps(content))
    return str(path)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_two_runs_side_by_side(tmp_path):
    slow = write(tmp_path, "slow.json", report(0.909))
    fast = write(tmp_path, "fast.json", report(0.833, scale=1.1))
    result = run(slow, "--beside", fast)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[1].split() == ["Figure", "909", "ps", "833", "ps", "Change"]
    assert lines[2].split()[-3:] == ["150.00", "165.00", "-9.1%"]
    assert [line.split()[0] for line in lines[3:14]] == \
        ["By", "internal", "switching", "leakage", "By", "clock", "sequential", "combinational", "macro", "pad", "Workload,"]
    assert "note" not in result.stdout


def test_other_layout_is_noted(tmp_path):
    slow = write(tmp_path, "slow.json", report(0.909))
    fast = write(tmp_path, "fast.json", report(0.833, layout="bb"))
    result = run(slow, "--beside", fast)
    assert result.returncode == 0
    assert "different layouts" in result.stdout


def test_eco_sign_off_with_the_base_layout_is_the_same(tmp_path):
    whole = report(0.833)
    whole["inputs"] = {"build/eco/pnr/final.def": "aa", "build/pnr/final.def": "cc"}
    slow_eco = report(0.909)
    slow_eco["inputs"] = {"build/eco/pnr/final.def": "aa"}
    result = run(write(tmp_path, "eco.json", slow_eco), "--beside", write(tmp_path, "whole.json", whole))
    assert result.returncode == 0, result.stderr
    assert "note" not in result.stdout
    whole["inputs"]["build/eco/pnr/final.def"] = "bb"
    result = run(write(tmp_path, "eco.json", slow_eco), "--beside", write(tmp_path, "whole.json", whole))
    assert "different layouts" in result.stdout


def test_unshared_layouts_are_noted(tmp_path):
    slow = report(0.909)
    slow["inputs"] = {"build/eco/pnr/final.def": "aa"}
    result = run(write(tmp_path, "slow.json", slow), "--beside", write(tmp_path, "fast.json", report(0.833)))
    assert "different layouts" in result.stdout


def test_missing_beside_is_noted(tmp_path):
    slow = write(tmp_path, "slow.json", report(0.909))
    result = run(slow, "--beside", str(tmp_path / "absent.json"))
    assert result.returncode == 0
    assert "nothing to compare with" in result.stdout
    assert result.stdout.splitlines()[1].split() == ["Figure", "909", "ps"]


def test_failed_power_check_fails(tmp_path):
    broken = report(0.909)
    broken["checks"]["power"]["status"] = "fail"
    result = run(write(tmp_path, "run.json", broken))
    assert result.returncode == 1
    assert "the power check is fail" in result.stderr


def test_missing_part_fails(tmp_path):
    broken = report(0.909)
    del broken["checks"]["power"]["figures"]["leakage_power_mw"]
    result = run(write(tmp_path, "run.json", broken))
    assert result.returncode == 1
    assert "no leakage_power_mw" in result.stderr


def test_missing_period_fails(tmp_path):
    broken = report(0.909)
    broken["checks"]["power"]["items"] = []
    result = run(write(tmp_path, "run.json", broken))
    assert result.returncode == 1
    assert "states no clk period" in result.stderr


def test_missing_power_check_fails(tmp_path):
    broken = report(0.909)
    del broken["checks"]["power"]
    result = run(write(tmp_path, "run.json", broken))
    assert result.returncode == 1
    assert "no power check" in result.stderr


def test_missing_report_fails(tmp_path):
    result = run(str(tmp_path / "absent.json"))
    assert result.returncode == 1

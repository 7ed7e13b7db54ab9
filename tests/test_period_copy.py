# ------------------------------------------------------------------------------
# test_period_copy.py  Retimed copy of the design file and constraints
# ------------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "period_copy.py")


def run(tmp_path, design, constraints, clock="clk", variable="clk_period"):
    return subprocess.run([sys.executable, SCRIPT, "--design", design, "--constraints", constraints,
                           "--clock", clock, "--variable", variable, "--period-ps", "909",
                           "--out", str(tmp_path / "out")], capture_output=True, text=True, cwd=ROOT)


def test_project_copy(tmp_path):
    result = run(tmp_path, "design.json", "constraints")
    assert result.returncode == 0, result.stderr
    design = json.load(open(tmp_path / "out" / "design.json"))
    assert design["clocks"][0] == {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
    assert design["clocks"][1] == json.load(open(os.path.join(ROOT, "design.json")))["clocks"][1]
    assert design["flow"]["sdc"] == [str(tmp_path / "out" / "constraints" / "aaf_func.sdc")]

    # The period line alone differs, and the sourced files stand beside it
    for name in os.listdir(os.path.join(ROOT, "constraints")):
        old = open(os.path.join(ROOT, "constraints", name)).read()
        new = open(tmp_path / "out" / "constraints" / name).read()
        if name == "aaf_func.sdc":
            assert new == old.replace("\nset clk_period 833\n", "\nset clk_period 909\n")
            assert new != old
        else:
            assert new == old


def test_clock_not_first_fails(tmp_path):
    result = run(tmp_path, "design.json", "constraints", clock="map_clk")
    assert result.returncode == 1
    assert "is not the first clock" in result.stderr
    assert not (tmp_path / "out" / "design.json").exists()


def test_missing_period_line_fails(tmp_path):
    folder = tmp_path / "constraints"
    shutil.copytree(os.path.join(ROOT, "constraints"), folder)
    text = (folder / "aaf_func.sdc").read_text().replace("set clk_period 833\n", "")
    (folder / "aaf_func.sdc").write_text(text)
    result = run(tmp_path, "design.json", str(folder))
    assert result.returncode == 1
    assert "stands 0 times" in result.stderr
    assert not (tmp_path / "out" / "design.json").exists()


def test_second_period_line_fails(tmp_path):
    folder = tmp_path / "constraints"
    shutil.copytree(os.path.join(ROOT, "constraints"), folder)
    with open(folder / "aaf_grade.tcl", "a") as stream:
        stream.write("set clk_period 833\n")
    result = run(tmp_path, "design.json", str(folder))
    assert result.returncode == 1
    assert "stands 2 times" in result.stderr


def test_missing_design_fails(tmp_path):
    result = run(tmp_path, "absent.json", "constraints")
    assert result.returncode == 1
    assert "absent.json" in result.stderr

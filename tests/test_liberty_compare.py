# ------------------------------------------------------------------------------
# test_liberty_compare.py  Port moves between base and ECO models
# ------------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "liberty_compare.py")
BASE = os.path.join(ROOT, "tests", "cases", "port_moves", "base")
ECO = os.path.join(ROOT, "tests", "cases", "port_moves", "eco")


def compare(base, eco, *arguments):
    command = [sys.executable, SCRIPT, str(base), str(eco)] + [str(item) for item in arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def rows(result, heading):
    """Fields of the rows under a heading of the report."""
    lines = result.stdout.splitlines()
    found = []
    for line in lines[lines.index(f"  {heading}") + 2:]:
        if not line.startswith("    "):
            break
        found.append([field.strip() for field in line.split("  ") if field.strip()])
    return found


# ==============================================================================
# Moves
# ==============================================================================
def test_finds_the_moved_arcs(tmp_path):
    report = tmp_path / "port_moves.txt"
    result = compare(BASE, ECO, "--corners", "SS", "--output", report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(result, "arcs that moved, in ps") == [
        ["setup din against clk", "rise_constraint", "+3.00", "70.00", "73.00", "1/12",
         "clock slew 40, data slew 20"],
        ["clock-to-output, latest dout against clk", "cell_fall", "+1.50", "360.00", "361.50", "1/8",
         "input slew 40, load 10"],
    ]
    assert rows(result, "pin values that moved") == [["capacitance din", "+0.0600", "1.2500", "1.3100", "fF"]]
    assert result.stdout.splitlines()[-1] == (
        "SS: 2 of 4 arcs moved, largest +3.00 ps (setup din against clk, rise_constraint); "
        "1 of 6 pin values moved, largest +0.0600 fF (capacitance din)")
    assert report.read_text() == result.stdout


def test_a_new_index_point_alone_is_no_move():
    result = compare(BASE, ECO, "--corners", "SS")
    assert result.returncode == 0
    assert "hold din" not in result.stdout


def test_same_models_move_nothing():
    result = compare(BASE, BASE, "--corners", "SS")
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "SS: 0 of 4 arcs moved; 0 of 6 pin values moved"


def test_threshold_keeps_small_moves_out():
    result = compare(BASE, ECO, "--corners", "SS", "--threshold", 2)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1].startswith("SS: 1 of 4 arcs moved, largest +3.00 ps")
    assert "0 of 6 pin values moved" in result.stdout


# ==============================================================================
# Failures
# ==============================================================================
def test_fails_on_a_missing_corner(tmp_path):
    report = tmp_path / "port_moves.txt"
    result = compare(BASE, ECO, "--corners", "SS", "FF", "--output", report)
    assert result.returncode == 1
    assert f"FAIL liberty_compare FF: cannot read {BASE}/aaf_FF.lib: No such file or directory" in result.stdout
    assert not report.exists()


def test_fails_on_a_cut_model(tmp_path):
    text = open(os.path.join(ECO, "aaf_SS.lib")).read()
    (tmp_path / "aaf_SS.lib").write_text(text[:len(text) // 2])
    result = compare(BASE, tmp_path, "--corners", "SS")
    assert result.returncode == 1
    assert f"FAIL liberty_compare SS: {tmp_path}/aaf_SS.lib: expected" in result.stdout


def test_fails_on_other_units(tmp_path):
    text = open(os.path.join(ECO, "aaf_SS.lib")).read().replace('"1ps"', '"1ns"')
    (tmp_path / "aaf_SS.lib").write_text(text)
    result = compare(BASE, tmp_path, "--corners", "SS")
    assert result.returncode == 1
    assert "FAIL liberty_compare SS: units differ: ps and fF against ns and fF" in result.stdout

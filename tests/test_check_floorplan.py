# ------------------------------------------------------------------------------
# test_check_floorplan.py  The layout check fails on a bad floorplan
# ------------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, CASES)

import make_bad_floorplan  # noqa: E402


def run_check(definition, stage, outline="notched"):
    return subprocess.run(
        ["make", "-s", "check-def", f"OUTLINE={outline}", f"CHECK_DEF={definition}", f"CHECK_STAGE={stage}"],
        cwd=ROOT, capture_output=True, text=True)


def failed_checks(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL ")}


def notes(output, check):
    return [line.split(None, 1)[1] for line in output.splitlines() if line.startswith(" ") and line.split()[0] == check]


def test_case_is_current(tmp_path):
    fresh = tmp_path / "bad_floorplan.def"
    with open(fresh, "w") as out:
        make_bad_floorplan.write(out)
    with open(os.path.join(CASES, "bad_floorplan.def")) as committed:
        assert fresh.read_text() == committed.read()


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not installed")
def test_placed_checks_fail():
    result = run_check("tests/cases/bad_floorplan.def", "placed")
    assert result.returncode != 0
    assert failed_checks(result.stdout) == {"notch", "pins", "port_buffers", "pin_clearance", "memories", "macros",
                                            "memory_supply", "scan_chains", "port_registers", "scan_ends",
                                            "routing_layers"}
    assert notes(result.stdout, "pin_clearance") == ["rst_n over line_7"]
    assert "chain 0 head flop_0_0 not on clk, PLACED, 311.42 um from scan_in[0]" in notes(result.stdout, "scan_ends")


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not installed")
def test_compact_checks_fail():
    result = run_check("tests/cases/bad_floorplan.def", "placed", "compact")
    assert result.returncode != 0
    assert failed_checks(result.stdout) == {"outline", "pins", "port_buffers", "pin_clearance", "memories", "macros",
                                            "memory_supply", "scan_chains", "port_registers", "scan_ends",
                                            "routing_layers"}
    assert "kernel_0 VSS" in result.stdout


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not installed")
def test_floorplan_utilization_fails():
    result = run_check("tests/cases/bad_floorplan.def", "floorplan")
    assert result.returncode != 0
    assert "utilization" in failed_checks(result.stdout)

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

import make_bad_boundary  # noqa: E402
import make_bad_floorplan  # noqa: E402


def run_check(definition, stage, outline="notched"):
    return subprocess.run(
        ["make", "-s", "check-def", f"OUTLINE={outline}", f"CHECK_DEF={definition}", f"CHECK_STAGE={stage}"],
        cwd=ROOT, capture_output=True, text=True)


def failed_checks(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL ")}


def notes(output, check):
    return [line.split(None, 1)[1] for line in output.splitlines() if line.startswith(" ") and line.split()[0] == check]


@pytest.mark.parametrize("generator", [make_bad_floorplan, make_bad_boundary])
def test_case_is_current(tmp_path, generator):
    name = generator.__name__.replace("make_", "") + ".def"
    fresh = tmp_path / name
    with open(fresh, "w") as out:
        generator.write(out)
    with open(os.path.join(CASES, name)) as committed:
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


@pytest.mark.skipif(shutil.which("openroad") is None, reason="openroad is not installed")
def test_boundary_checks_fail():
    result = run_check("tests/cases/bad_boundary.def", "placed")
    assert result.returncode != 0
    assert failed_checks(result.stdout) == {"port_buffers", "port_registers"}
    buffers = notes(result.stdout, "port_buffers")
    assert "on tie cells: m_axis_tdata[21]" in buffers
    assert "buffered, behind a tie cell: m_axis_tdata[20]" in buffers
    faults = [line for line in buffers if line.split()[0].endswith("]")]
    assert len(faults) == 2
    assert "m_axis_tdata[0] buffer boundary_m_axis_tdata_0 is PLACED" in faults
    assert any(line.startswith("s_axis_tdata[2] buffer boundary_s_axis_tdata_2 at 11.") for line in faults)
    registers = notes(result.stdout, "port_registers")
    assert len(registers) == 1
    assert registers[0].startswith("u_pixel_in.head") and registers[0].endswith("um from s_axis_tdata[0]")

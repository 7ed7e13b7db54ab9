# ------------------------------------------------------------------------------
# test_profile_paths.py  Path profile by unit and kind
# ------------------------------------------------------------------------------

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "profile_paths.py")
CASE = os.path.join(ROOT, "tests", "cases", "profile", "failing_paths.json")


def profile(path):
    return subprocess.run([sys.executable, SCRIPT, str(path)], cwd=ROOT,
                          capture_output=True, text=True)


def kind_rows(text):
    """Path kind rows of the first table, as kind and count."""
    rows = {}
    for line in text.splitlines():
        fields = [field for field in line.split("  ") if field.strip()]
        if len(fields) == 4 and fields[1].strip().isdigit():
            rows[fields[0].strip()] = int(fields[1])
    return rows


# ==============================================================================
# Classes
# ==============================================================================
def test_classes_the_paths():
    result = profile(CASE)
    assert result.returncode == 0, result.stderr
    assert "Failing endpoints 4, worst -40.0 ps, total -100.0 ps." in result.stdout
    assert kind_rows(result.stdout) == {
        "port": 1, "memory input": 1, "multiply reduction": 1, "crossing": 1}


def test_counts_hold_cells_and_depth():
    result = profile(CASE)
    line = next(line for line in result.stdout.splitlines()
                if line.startswith("-30.0"))
    fields = line.split()
    assert fields[-3:] == ["1", "1", "18%"]


# ==============================================================================
# Bad input
# ==============================================================================
def test_fails_on_a_passing_path(tmp_path):
    report = json.load(open(CASE))
    report["checks"][0]["slack"] = 1.0e-12
    bad = tmp_path / "passing.json"
    bad.write_text(json.dumps(report))
    result = profile(bad)
    assert result.returncode != 0
    assert "no failing slack" in result.stderr


def test_fails_on_a_path_without_points(tmp_path):
    report = json.load(open(CASE))
    del report["checks"][1]["source_path"]
    bad = tmp_path / "cut.json"
    bad.write_text(json.dumps(report))
    result = profile(bad)
    assert result.returncode != 0
    assert "without a source path" in result.stderr


def test_fails_on_an_empty_report(tmp_path):
    bad = tmp_path / "empty.json"
    bad.write_text("")
    result = profile(bad)
    assert result.returncode != 0

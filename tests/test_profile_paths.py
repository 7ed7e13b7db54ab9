# ------------------------------------------------------------------------------
# test_profile_paths.py  Path profile by unit and kind
# ------------------------------------------------------------------------------

import json
import os
import subprocess
import sys

import pytest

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
@pytest.mark.parametrize("change, message", [
    (lambda report: report["checks"][0].update(slack=1.0e-12), "no failing slack"),
    (lambda report: report["checks"][1].pop("source_path"), "without a source path"),
])
def test_fails_on_a_bad_path(tmp_path, change, message):
    report = json.load(open(CASE))
    change(report)
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(report))
    result = profile(bad)
    assert result.returncode != 0
    assert message in result.stderr


def test_fails_on_an_empty_report(tmp_path):
    bad = tmp_path / "empty.json"
    bad.write_text("")
    result = profile(bad)
    assert result.returncode != 0

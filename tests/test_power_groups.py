# ------------------------------------------------------------------------------
# test_power_groups.py  Power group table on good and broken inputs
# ------------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "power")
SCRIPT = os.path.join(ROOT, "scripts", "power_groups.py")
LIMITS = os.path.join(ROOT, "signoff", "aaf.limits.toml")


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, folder), "--limits", LIMITS],
                          capture_output=True, text=True)


def test_groups_add_up():
    result = run("good")
    assert result.returncode == 0, result.stdout
    rows = {line[:22].strip(): line.split()[-1] for line in result.stdout.splitlines()[1:-1]}
    # 2 mW from the model and 1.5 mW from the limits for the kernel memory
    assert rows["memories"] == "3.50"
    assert rows["clock network"] == "1.00"
    assert rows["registers"] == "3.00"
    assert rows["combinational logic"] == "0.75"
    assert rows["repeaters"] == "0.12"
    assert rows["spare cells"] == "0.50"
    assert rows["total"] == "8.88"
    assert result.stdout.splitlines()[-1] == "PASS power_groups"


def test_unparsed_line_fails():
    result = run("bad")
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL power_groups")


def test_missing_folder_fails():
    result = run("absent")
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL power_groups")

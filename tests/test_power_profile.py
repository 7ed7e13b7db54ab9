# ------------------------------------------------------------------------------
# test_power_profile.py  Power profile on a small run and broken inputs
# ------------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_profile.py")
GOOD = os.path.join(ROOT, "tests", "cases", "power_profile", "good")


def profile(run, output=None):
    command = [sys.executable, SCRIPT, str(run), "--def", os.path.join(str(run), "final.def"),
               "--limits", os.path.join(str(run), "limits.toml")]
    if output:
        command += ["--output", str(output)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def table_rows(text, title):
    """Rows of the table in one numbered section, by their first column."""
    section = text.split(title + "\n", 1)[1].split("\n\n", 1)[1]
    section = re.split(r"\n\d\. ", section)[0]
    rows = {}
    for line in section.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) > 1 and not line.startswith("="):
            rows[fields[0]] = fields[1:]
    return rows


# ==============================================================================
# Good run
# ==============================================================================
@pytest.fixture(scope="module")
def good(tmp_path_factory):
    output = tmp_path_factory.mktemp("profile") / "power_profile.rst"
    result = profile(GOOD, output)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout, output


def test_passes_with_the_known_total(good):
    stdout, output = good
    assert stdout.splitlines()[-1].startswith("PASS power_profile 9.32 mW in 22 instances")
    assert table_rows(stdout, "7. Total")["total"] == ["22", "9.32"]
    assert "power_groups.py gives 9.32 mW" in " ".join(stdout.split())
    assert open(output).read() in stdout


def test_memories_by_kind(good):
    # 1 pJ per clock edge at 2 and 1 GHz, one macro behind the gate
    rows = table_rows(good[0], "1. Memories")
    assert rows["kernel 64x28"] == ["2", "3.00", "3.00", "0.20", "0.10", "6.30", "60.0%", "40.0-80.0%",
                                    "50.0% (1 of 2)"]


def test_registers_by_unit(good):
    # Clock pin energy 250, 200 and 300 fJ from the duty of D
    rows = table_rows(good[0], "3. Registers by unit")
    assert rows["u_core.u_sub"] == ["1", "0", "0.25", "0.00", "0.15", "0.40"]
    assert rows["u_core"] == ["0", "1", "0.00", "0.40", "0.10", "0.50"]
    assert rows["u_out"] == ["0", "1", "0.00", "0.60", "0.30", "0.90"]
    assert rows["total"] == ["1", "2", "0.25", "1.00", "0.55", "1.80"]


def test_combinational_cells_by_unit(good):
    rows = table_rows(good[0], "4. Combinational cells by unit")
    assert rows == {"Unit": ["Cells", "Power (mW)"], "output ports": ["1", "0.06"],
                    "u_core.u_sub": ["1", "0.05"], "u_out": ["1", "0.04"], "u_core": ["1", "0.03"],
                    "u_core.u_gate": ["1", "0.02"], "u_store": ["1", "0.01"], "total": ["6", "0.21"]}


def test_other_classes_and_leakage(good):
    rows = table_rows(good[0], "5. Hold cells, repeaters and spares")
    assert rows["hold cells"] == ["1", "0.02"]
    assert rows["repeaters"] == ["2", "0.08"]
    assert rows["spares"] == ["3", "0.21"]
    assert rows["fillers and taps"] == ["2", "0.00"]
    rows = table_rows(good[0], "6. Leakage by threshold voltage")
    assert rows["LVT"] == ["10", "0.17"]
    assert rows["RVT"] == ["7", "0.04"]
    assert rows["SLVT"] == ["1", "0.01"]
    assert rows["total"] == ["20", "0.32"]


def test_port_buffers_count_as_repeaters(tmp_path):
    run = tmp_path / "run"
    shutil.copytree(GOOD, run)
    append(run / "power" / "instances.tsv", "boundary_s_axis_tvalid\tBUFx4_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0\n")
    edit(run / "final.def", lambda text: text.replace(
        "END COMPONENTS",
        "    - boundary_s_axis_tvalid BUFx4_ASAP7_75t_L + FIXED ( 0 0 ) N ;\nEND COMPONENTS"))
    result = profile(run, tmp_path / "power_profile.rst")
    assert result.returncode == 0, result.stdout + result.stderr
    assert table_rows(result.stdout, "5. Hold cells, repeaters and spares")["repeaters"] == ["3", "0.08"]


def test_make_target_writes_the_profile(tmp_path):
    result = subprocess.run(["make", "-s", "power-profile", f"CHECKS_DIR={tmp_path}", f"POWER_RUN={GOOD}",
                             f"POWER_DEF={GOOD}/final.def", f"POWER_LIMITS={GOOD}/limits.toml"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1].startswith("PASS power_profile ")
    assert open(tmp_path / "power_profile.rst").read().startswith("Power profile\n")


# ==============================================================================
# Bad input
# ==============================================================================
def append(path, text):
    with open(path, "a") as handle:
        handle.write(text)


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


def unparsed_activity(run):
    append(run / "activity" / "activity.tcl", 'set "::so::activity(din)" {fast 0.5}\n')


def missing_groups(run):
    os.remove(run / "power" / "clocks.log")


def missing_nets(run):
    edit(run / "final.def", lambda text: text.split("NETS ", 1)[0] + "END DESIGN\n")


def unfinished_session(run):
    edit(run / "power" / "power.log", lambda text: text.replace("SCRIPT FINISHED\n", ""))


def unknown_instance(run):
    append(run / "power" / "instances.tsv", "mystery_1\tAND2x2_ASAP7_75t_L\t1e-05\t0.0\t0.0\t1e-05\n")
    edit(run / "final.def", lambda text: text.replace(
        "END COMPONENTS", "    - mystery_1 AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\nEND COMPONENTS"))


def powered_filler(run):
    edit(run / "power" / "instances.tsv", lambda text: text.replace(
        "FILLER_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0", "FILLER_ASAP7_75t_L\t5e-05\t0.0\t0.0\t5e-05"))


def missing_chip_enable(run):
    edit(run / "activity" / "activity.tcl", lambda text: "".join(
        line for line in text.splitlines(True) if "g_mem\\[1\\].u_macro.ce_in" not in line))


@pytest.mark.parametrize("change, message", [
    (unparsed_activity, "unparsed line"),
    (missing_groups, "missing file"),
    (missing_nets, "no NETS section"),
    (unfinished_session, "the session did not finish"),
    (unknown_instance, "no class for mystery_1"),
    (powered_filler, "total 9.37 mW against power_groups.py 9.32 mW"),
    (missing_chip_enable, "no activity for u_store.g_mem[1].u_macro.ce_in"),
])
def test_fails_on_bad_input(tmp_path, change, message):
    run = tmp_path / "run"
    shutil.copytree(GOOD, run)
    change(run)
    result = profile(run, tmp_path / "power_profile.rst")
    assert result.returncode == 1, result.stdout + result.stderr
    failure = result.stdout.splitlines()[-1]
    assert failure.startswith("FAIL power_profile ")
    assert message in failure
    assert not os.path.exists(tmp_path / "power_profile.rst")

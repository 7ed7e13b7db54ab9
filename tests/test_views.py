# ------------------------------------------------------------------------------
# test_views.py  The view checks fail on their bad cases
# ------------------------------------------------------------------------------

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CHECKS = os.path.join(ROOT, "scripts", "checks")
sys.path.insert(0, CASES)
sys.path.insert(0, CHECKS)

import liberty_check  # noqa: E402
import make_bad_views  # noqa: E402


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(CHECKS, script)] + [str(item) for item in arguments],
                          cwd=ROOT, capture_output=True, text=True)


def verdict(result, name):
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(lines) == 1, result.stdout + result.stderr
    assert lines[0].split()[1] == name
    return lines[0]


def case(name):
    return os.path.join(CASES, name)


# ==============================================================================
# Cases match their generator
# ==============================================================================
def test_cases_are_current(tmp_path):
    make_bad_views.write(str(tmp_path))
    for name in make_bad_views.CASES:
        with open(case(name)) as committed:
            assert (tmp_path / name).read_text() == committed.read(), name


# ==============================================================================
# LEF
# ==============================================================================
def test_lef_check_fails():
    result = run("lef_check.py", case("bad_views.lef"), case("bad_views.def"))
    assert result.returncode != 0
    assert verdict(result, "lef_check").startswith("FAIL lef_check 6 differences")
    assert "pin din is on edge south y=0 in the LEF and west x=0 in the DEF" in result.stdout
    assert "an obstruction on M6 reaches into the notch" in result.stdout


def test_lef_check_passes_a_true_abstract():
    result = run("lef_check.py", case("good_views.lef"), case("bad_views.def"))
    assert result.returncode == 0
    assert verdict(result, "lef_check").startswith("PASS lef_check 5 pins")


def test_lef_check_fails_without_pins(tmp_path):
    design = tmp_path / "nopins.def"
    design.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n")
    result = run("lef_check.py", case("good_views.lef"), design)
    assert result.returncode != 0
    assert "no PINS section" in verdict(result, "lef_check")


# ==============================================================================
# Liberty
# ==============================================================================
def test_liberty_check_fails():
    result = run("liberty_check.py", case("bad_views.lib"), case("bad_views.tsv"), "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "setup din rise against clk: model 52.00 ps, routed 55.00 ps" in result.stdout
    assert verdict(result, "liberty_check").startswith("FAIL liberty_check SS: 1 faults")


def test_liberty_check_passes_a_true_model():
    result = run("liberty_check.py", case("good_views.lib"), case("bad_views.tsv"), "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode == 0
    assert verdict(result, "liberty_check").startswith("PASS liberty_check SS: 8 figures")


def test_liberty_check_fails_on_cut_figures(tmp_path):
    figures = tmp_path / "cut.tsv"
    figures.write_text("\n".join(open(case("bad_views.tsv")).read().splitlines()[:-1]) + "\n")
    result = run("liberty_check.py", case("good_views.lib"), figures, "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "end early" in verdict(result, "liberty_check")


def test_liberty_check_fails_on_a_missing_arc(tmp_path):
    model = tmp_path / "no_hold.lib"
    text = open(case("good_views.lib")).read().replace("hold_rising", "combinational")
    model.write_text(text)
    result = run("liberty_check.py", model, case("bad_views.tsv"), "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "no hold arc for din against clk" in result.stdout


def test_liberty_check_fails_on_a_heavy_input(tmp_path):
    model = tmp_path / "heavy_input.lib"
    text = open(case("good_views.lib")).read().replace('pin("din") {\n      direction : input;',
                                                      'pin("din") {\n      direction : input;\n'
                                                      '      capacitance : 0.6;\n      rise_capacitance : 19.5;', 1)
    model.write_text(text)
    result = run("liberty_check.py", model, case("bad_views.tsv"), "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "input din presents 19.5000 fF, over the pin limit of 1.5 fF" in result.stdout
    assert verdict(result, "liberty_check").startswith("FAIL liberty_check SS: 1 faults")


def test_liberty_check_fails_on_the_box_area():
    result = run("liberty_check.py", case("bad_area.lib"), case("bad_views.tsv"), "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "the model's area 1200.000 um2 is not the outline's 1050.000 um2" in result.stdout
    assert verdict(result, "liberty_check").startswith("FAIL liberty_check SS: 1 faults")


def test_liberty_check_fails_on_a_nan_figure():
    result = run("liberty_check.py", case("good_views.lib"), case("bad_signoff.tsv"), "--corner", "SS",
                 "--load", 5.5, "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "holds no finite figure" in verdict(result, "liberty_check")


@pytest.mark.parametrize("points, expected", [
    ({"related_pin_transition": 0.0, "constrained_pin_transition": 10.0}, 55.0),
    ({"related_pin_transition": 20.0, "constrained_pin_transition": 20.0}, 65.0),
    ({"related_pin_transition": 0.0, "constrained_pin_transition": 60.0}, 80.0),
])
def test_table_lookup(points, expected):
    model = liberty_check.Model(open(case("good_views.lib")).read())
    tables = model.arcs[("din", "clk", "setup_rising")][0]
    assert tables["rise_constraint"].lookup(**points) == pytest.approx(expected)


def test_table_states_its_own_index():
    model = liberty_check.Model(open(case("good_views.lib")).read())
    tables = model.arcs[("din", "clk", "hold_rising")][0]
    lookup = tables["rise_constraint"].lookup
    assert lookup(related_pin_transition=0.0, constrained_pin_transition=15.0) == pytest.approx(18.5)


def test_liberty_check_fails_on_an_index_that_does_not_fit(tmp_path):
    model = tmp_path / "short_index.lib"
    text = open(case("good_views.lib")).read().replace('index_2("0,10,20,40")', 'index_2("0,20,40")', 1)
    model.write_text(text)
    result = run("liberty_check.py", model, case("bad_views.tsv"), "--corner", "SS", "--load", 5.5,
                 "--outline", case("bad_views.def"), "--pin-cap", 1.5)
    assert result.returncode != 0
    assert "table has 8 values for 6 index points" in verdict(result, "liberty_check")


def test_liberty_reader_refuses_a_broken_file():
    with pytest.raises(liberty_check.LibertyError):
        liberty_check.parse("library (x) { cell (y) { area : 1 ; ")


# ==============================================================================
# Model against a sign-off run
# ==============================================================================
def gap(tmp_path, model, figures, design="bad_views.def"):
    table = tmp_path / "gap.tsv"
    result = run("liberty_signoff.py", case(model), figures, "--corner", "SS", "--load", 5.5, "--pessimism", 10,
                 "--report", case("signoff_report.json"), "--design", case(design), "--table", table)
    return result, table


def test_liberty_signoff_fails_on_an_unread_line(tmp_path):
    result, table = gap(tmp_path, "good_views.lib", case("bad_signoff.tsv"))
    assert result.returncode != 0
    assert "figures line 8 holds no finite figure" in verdict(result, "liberty_signoff")
    assert not table.exists()


def test_liberty_signoff_tables_the_gaps(tmp_path):
    result, table = gap(tmp_path, "gap_within.lib", case("bad_views.tsv"))
    assert result.returncode == 0, result.stdout
    assert verdict(result, "liberty_signoff") == ("PASS liberty_signoff SS: 8 figures read, pessimism 0.000 to "
                                                  f"10.000 ps, table {table}")
    rows = [line.split("\t") for line in table.read_text().splitlines() if not line.startswith("#")]
    assert [row[1] for row in rows] == ["setup", "hold", "output_max", "output_min"]
    assert rows[0][2:] == ["2", "0.00", "10.00", "10.00", "din rise"]
    assert rows[3][2:] == ["2", "-9.50", "0.00", "-9.50", "dout fall"]
    assert "layout 8f79e71b8844" in table.read_text()


def test_liberty_signoff_fails_on_an_optimistic_arc(tmp_path):
    result, table = gap(tmp_path, "gap_optimistic.lib", case("bad_views.tsv"))
    assert result.returncode != 0
    assert "SS hold din fall against clk: model 20.500 ps, sign-off 21.000 ps, 0.500 ps optimistic" in result.stdout
    assert ("SS output_min dout rise against clk: model 309.250 ps, sign-off 309.000 ps, 0.250 ps optimistic"
            in result.stdout)
    assert verdict(result, "liberty_signoff").startswith(
        "FAIL liberty_signoff SS: 2 arcs optimistic and 0 pessimistic by more than 10 ps; 8 figures read")
    assert table.exists()


def test_liberty_signoff_fails_on_a_short_setup(tmp_path):
    result, _ = gap(tmp_path, "bad_views.lib", case("bad_views.tsv"))
    assert result.returncode != 0
    assert "SS setup din rise against clk: model 52.000 ps, sign-off 55.000 ps, 3.000 ps optimistic" in result.stdout


def test_liberty_signoff_fails_on_a_pessimistic_arc(tmp_path):
    result, _ = gap(tmp_path, "gap_pessimistic.lib", case("bad_views.tsv"))
    assert result.returncode != 0
    assert ("SS output_max dout rise against clk: model 351.000 ps, sign-off 339.000 ps, 12.000 ps pessimistic"
            in result.stdout)
    assert "SS setup din fall against clk: model 60.500 ps, sign-off 50.000 ps, 10.500 ps pessimistic" in result.stdout
    assert verdict(result, "liberty_signoff").startswith(
        "FAIL liberty_signoff SS: 0 arcs optimistic and 2 pessimistic by more than 10 ps; 8 figures read, "
        "pessimism 0.000 to 12.000 ps")


def test_liberty_signoff_passes_a_true_model(tmp_path):
    result, _ = gap(tmp_path, "good_views.lib", case("bad_views.tsv"))
    assert result.returncode == 0, result.stdout
    assert "pessimism 0.000 to 0.000 ps" in verdict(result, "liberty_signoff")


def test_liberty_signoff_fails_on_another_layout(tmp_path):
    result, _ = gap(tmp_path, "good_views.lib", case("bad_views.tsv"), design="good_views.lef")
    assert result.returncode != 0
    assert "timed another layout" in verdict(result, "liberty_signoff")


def test_liberty_signoff_fails_on_a_missing_port(tmp_path):
    figures = tmp_path / "no_hold.tsv"
    lines = open(case("bad_views.tsv")).read().splitlines()
    figures.write_text("\n".join(line for line in lines if not line.startswith("hold")) + "\n")
    result, _ = gap(tmp_path, "good_views.lib", figures)
    assert result.returncode != 0
    assert "the sign-off run has no hold figure of din against clk" in result.stdout


def test_liberty_signoff_fails_without_its_run(tmp_path):
    table = tmp_path / "gap.tsv"
    result = run("liberty_signoff.py", case("good_views.lib"), case("bad_views.tsv"), "--corner", "SS",
                 "--load", 5.5, "--pessimism", 10, "--report", tmp_path / "report.json", "--design",
                 case("bad_views.def"), "--table", table)
    assert result.returncode != 0
    assert "No such file" in verdict(result, "liberty_signoff")


def eco_report(tmp_path):
    """A report of a run that read a frozen start besides its own layout."""
    report = tmp_path / "report.json"
    digest = json.load(open(case("signoff_report.json")))["inputs"]["build/pnr/final.def"]
    report.write_text(json.dumps({"name": "aaf_eco", "verdict": "PASS", "inputs": {
        "build/pnr/final.def": "0" * 64, "build/eco/pnr/final.def": digest}}))
    return report


def test_liberty_signoff_needs_the_run_def_where_two_were_read(tmp_path):
    table = tmp_path / "gap.tsv"
    common = [case("good_views.lib"), case("bad_views.tsv"), "--corner", "SS", "--load", 5.5, "--pessimism", 10,
              "--report", eco_report(tmp_path), "--design", case("bad_views.def"), "--table", table]
    result = run("liberty_signoff.py", *common)
    assert result.returncode != 0
    assert "names 2 layout DEFs, not one" in verdict(result, "liberty_signoff")
    result = run("liberty_signoff.py", *common, "--run-def", "build/eco/pnr/final.def")
    assert result.returncode == 0, result.stdout
    result = run("liberty_signoff.py", *common, "--run-def", "build/pnr/final.def")
    assert result.returncode != 0
    assert "timed another layout" in verdict(result, "liberty_signoff")
    result = run("liberty_signoff.py", *common, "--run-def", "build/other/final.def")
    assert result.returncode != 0
    assert "names no input build/other/final.def" in verdict(result, "liberty_signoff")

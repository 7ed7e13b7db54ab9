# ------------------------------------------------------------------------------
# test_ir_map.py  Drop map on a small voltage table and a corrupt one
# ------------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "ir_map.py")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def write(path, rows):
    with open(path, "w") as out:
        out.write(HEADER + "".join(rows))


def run(tmp_path, vdd_rows, vss_rows):
    vdd = tmp_path / "VDD.voltage.csv"
    vss = tmp_path / "VSS.voltage.csv"
    write(vdd, vdd_rows)
    write(vss, vss_rows)
    png = tmp_path / "map.png"
    table = tmp_path / "map.txt"
    result = subprocess.run([sys.executable, SCRIPT, str(vdd), str(vss), "0.70", str(png), str(table)],
                            capture_output=True, text=True)
    return result, png, table


def test_worst_drop_and_macro(tmp_path):
    vdd = ["FILLER_1,VDD,M1,1.0,1.0,0.695\n", "u_mem.u_macro,VDD,M1,9.0,9.0,0.680\n"]
    vss = ["FILLER_1,VSS,M1,1.0,1.0,0.004\n"]
    result, png, table = run(tmp_path, vdd, vss)
    assert result.returncode == 0, result.stderr
    text = table.read_text()
    assert "VDD  worst   20.0 mV   2.86%" in text
    assert "u_mem.u_macro" in text
    assert png.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_corrupt_table_fails(tmp_path):
    result, _, _ = run(tmp_path, ["FILLER_1,VDD,M1,1.0\n"], ["FILLER_1,VSS,M1,1.0,1.0,0.004\n"])
    assert result.returncode != 0
    assert "FAIL ir_map" in result.stderr

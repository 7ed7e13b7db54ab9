#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_power_profile_cases.py  Writes a small sign-off run for the power profile
# ------------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FOLDER = os.path.join(HERE, "power_profile", "good")
SCRIPT = os.path.basename(__file__)

# ==============================================================================
# Instances
# ==============================================================================
# Cell, internal, switching and leakage power in mW. u_core holds two of the
# three registers, so the profile shows it by its second level.
INSTANCES = [
    ("clk_root", "BUFx4_ASAP7_75t_L", 0.30, 0.09, 0.01),
    ("u_core.u_gate.u_icg", "ICGx1_ASAP7_75t_L", 0.08, 0.01, 0.01),
    ("clkbuf_leaf_0", "BUFx4_ASAP7_75t_L", 0.15, 0.04, 0.01),
    ("u_core.u_sub.count_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.30, 0.08, 0.02),
    ("u_core.state_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.42, 0.06, 0.02),
    ("u_out.data_q$_DFF_P_", "SDFHx1_ASAP7_75t_L", 0.70, 0.15, 0.05),
    ("u_store.g_mem[0].u_macro", "fakeram7_64x28", 2.10, 0.05, 0.05),
    ("u_store.g_mem[1].u_macro", "fakeram7_64x28", 1.04, 0.01, 0.05),
    ("_101_", "NAND2x1_ASAP7_75t_SL", 0.03, 0.01, 0.01),
    ("_102_", "INVx1_ASAP7_75t_R", 0.02, 0.01, 0.00),
    ("remap7", "AND2x2_ASAP7_75t_L", 0.02, 0.01, 0.01),
    ("_103_", "AND2x2_ASAP7_75t_R", 0.01, 0.01, 0.00),
    ("u_store.g_mem[0].u_macro_5", "TIELOx1_ASAP7_75t_L", 0.00, 0.00, 0.01),
    ("_104_", "XOR2x2_ASAP7_75t_L", 0.04, 0.01, 0.01),
    ("hold1", "HB1xp67_ASAP7_75t_R", 0.01, 0.01, 0.00),
    ("load_slew3", "BUFx2_ASAP7_75t_R", 0.02, 0.01, 0.00),
    ("output1", "BUFx2_ASAP7_75t_R", 0.03, 0.02, 0.00),
    ("spare_000_inv_0", "INVx1_ASAP7_75t_L", 0.00, 0.00, 0.01),
    ("spare_000_tie", "TIELOx1_ASAP7_75t_L", 0.00, 0.00, 0.00),
    ("spare_000_flop_0", "SDFHx1_ASAP7_75t_L", 0.15, 0.00, 0.05),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.00, 0.00, 0.00),
    ("TAPCELL_1", "TAPCELL_ASAP7_75t_L", 0.00, 0.00, 0.00),
]
CLOCK_GROUP = ["clk_root", "u_core.u_gate.u_icg", "clkbuf_leaf_0"]
REGISTER_GROUP = ["u_core.u_sub.count_q[0]$_DFF_P_", "u_core.state_q$_DFF_P_", "u_out.data_q$_DFF_P_",
                  "u_store.g_mem[0].u_macro", "u_store.g_mem[1].u_macro", "spare_000_flop_0"]

# ==============================================================================
# Nets
# ==============================================================================
# The gate and a leaf buffer drive count_q and the second memory, the rest of
# the clock comes straight from the root buffer
PORTS = [("clk", "INPUT"), ("din", "INPUT"), ("dout", "OUTPUT")]
NETS = {
    "clk": [("PIN", "clk"), ("clk_root", "A")],
    "clk_trunk": [("clk_root", "Y"), ("u_core.u_gate.u_icg", "CLK"), ("u_core.state_q$_DFF_P_", "CLK"),
                  ("u_out.data_q$_DFF_P_", "CLK"), ("u_store.g_mem[0].u_macro", "clk"),
                  ("spare_000_flop_0", "CLK")],
    "clk_gated": [("u_core.u_gate.u_icg", "GCLK"), ("clkbuf_leaf_0", "A")],
    "clk_leaf": [("clkbuf_leaf_0", "Y"), ("u_core.u_sub.count_q[0]$_DFF_P_", "CLK"),
                 ("u_store.g_mem[1].u_macro", "clk")],
    "din": [("PIN", "din"), ("remap7", "B"), ("_104_", "B")],
    "q0": [("u_core.u_sub.count_q[0]$_DFF_P_", "QN"), ("_103_", "A"), ("u_store.g_mem[1].u_macro", "ce_in")],
    "q1": [("u_core.state_q$_DFF_P_", "QN"), ("_103_", "B"), ("remap7", "A"),
           ("u_store.g_mem[0].u_macro", "ce_in")],
    "q2": [("u_out.data_q$_DFF_P_", "QN"), ("_102_", "A"), ("_104_", "A")],
    "rd0": [("u_store.g_mem[1].u_macro", "rd_out[0]"), ("_101_", "A")],
    "n_sum": [("_101_", "Y"), ("u_core.u_sub.count_q[0]$_DFF_P_", "D")],
    "n_inv": [("_102_", "Y"), ("hold1", "A")],
    "n_inv_out": [("hold1", "Y"), ("u_core.state_q$_DFF_P_", "D")],
    "n_and": [("remap7", "Y"), ("load_slew3", "A")],
    "n_rep": [("load_slew3", "Y"), ("u_out.data_q$_DFF_P_", "D")],
    "gate_en": [("_103_", "Y"), ("u_core.u_gate.u_icg", "ENA")],
    "tie_low": [("u_store.g_mem[0].u_macro_5", "L"), ("u_store.g_mem[0].u_macro", "we_in"),
                ("u_store.g_mem[1].u_macro", "we_in"), ("_101_", "B")],
    "n_x": [("_104_", "Y"), ("output1", "A")],
    "dout": [("output1", "Y"), ("PIN", "dout")],
    "spare_000_low": [("spare_000_tie", "L"), ("spare_000_inv_0", "A"), ("spare_000_flop_0", "D")],
}

# ==============================================================================
# Activity
# ==============================================================================
# Toggles per second and duty. clk runs at 1 GHz and the gate is open half of
# the time. Scan enable is low, so the register's clock pin energy only
# depends on D.
ACTIVITY = [
    ("clk", 2e9, 0.5), ("din", 1e8, 0.5),
    ("u_core.u_gate.u_icg.ENA", 2e7, 0.5), ("u_core.u_gate.u_icg.GCLK", 1e9, 0.25),
    ("u_core.u_sub.count_q[0]$_DFF_P_.CLK", 1e9, 0.25), ("u_core.u_sub.count_q[0]$_DFF_P_.D", 1e8, 0.5),
    ("u_core.u_sub.count_q[0]$_DFF_P_.SE", 0, 0.0),
    ("u_core.state_q$_DFF_P_.CLK", 2e9, 0.5), ("u_core.state_q$_DFF_P_.D", 1e8, 0.25),
    ("u_core.state_q$_DFF_P_.SE", 0, 0.0),
    ("u_out.data_q$_DFF_P_.CLK", 2e9, 0.5), ("u_out.data_q$_DFF_P_.D", 1e8, 0.75),
    ("u_out.data_q$_DFF_P_.SE", 0, 0.0),
    ("spare_000_flop_0.CLK", 2e9, 0.5), ("spare_000_flop_0.D", 0, 0.0),
    ("u_store.g_mem[0].u_macro.clk", 2e9, 0.5), ("u_store.g_mem[0].u_macro.ce_in", 1e7, 0.4),
    ("u_store.g_mem[1].u_macro.clk", 1e9, 0.25), ("u_store.g_mem[1].u_macro.ce_in", 1e7, 0.8),
]

# ==============================================================================
# Liberty
# ==============================================================================
# Energies in fJ. The clock pin of a register takes 300 fJ per edge with D
# high (rise 400 and fall 200 at 20 ps), 100 fJ with D low, and 50 fJ more
# on its ground pin.
PINS = {
    "BUF": [("A", "input"), ("Y", "output")],
    "INV": [("A", "input"), ("Y", "output")],
    "HB": [("A", "input"), ("Y", "output")],
    "AND2": [("A", "input"), ("B", "input"), ("Y", "output")],
    "NAND2": [("A", "input"), ("B", "input"), ("Y", "output")],
    "XOR2": [("A", "input"), ("B", "input"), ("Y", "output")],
    "TIELO": [("L", "output")],
    "ICG": [("CLK", "clock"), ("ENA", "input"), ("SE", "input"), ("GCLK", "output")],
    "SDFH": [("CLK", "register clock"), ("D", "input"), ("SE", "input"), ("SI", "input"),
             ("QN", "output")],
}
REGISTER_CLOCK_POWER = """\
      internal_power () {
        when : "(D * !SE) + (D * SE * SI)";
        related_pg_pin : VDD;
        rise_power (energy_7) {
          index_1 ("10, 30");
          values ("300, 500");
        }
        fall_power (energy_7) {
          index_1 ("10, 30");
          values ("100, 300");
        }
      }
      internal_power () {
        when : "!D";
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ("100");
        }
        fall_power (scalar) {
          values ("100");
        }
      }
      internal_power () {
        related_pg_pin : VSS;
        rise_power (scalar) {
          values ("50");
        }
        fall_power (scalar) {
          values ("50");
        }
      }
"""


def header(name, text, opening="#", closing=""):
    return f"{opening} {name}  Generated by {SCRIPT}, {text}{closing}\n"


def standard_cells():
    names = sorted({cell for _, cell, *_ in INSTANCES
                    if not cell.startswith(("fakeram", "FILLER", "TAPCELL"))})
    text = [header("cells_TT.lib", "standard cells of the power profile case", "/*", " */"),
            "library (cells_TT) {\n", '  time_unit : "1ps";\n', '  voltage_unit : "1V";\n',
            "  capacitive_load_unit (1, ff);\n",
            "  power_lut_template (energy_7) {\n    variable_1 : input_transition_time;\n"
            '    index_1 ("10, 30");\n  }\n']
    for name in names:
        stem = next(stem for stem in sorted(PINS, key=len, reverse=True) if name.startswith(stem))
        text.append(f"  cell ({name}) {{\n")
        for pin, kind in PINS[stem]:
            direction = "output" if kind == "output" else "input"
            text.append(f"    pin ({pin}) {{\n      direction : {direction};\n")
            if kind in ("clock", "register clock"):
                text.append("      clock : true;\n")
            if kind == "register clock":
                text.append(REGISTER_CLOCK_POWER)
            text.append("    }\n")
        text.append("  }\n")
    text.append("}\n")
    return "".join(text)


def memory_cell():
    return (header("macro0.lib", "kernel memory whose clock pin takes 1 pJ per edge", "/*", " */")
            + """library (fakeram7_64x28) {
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1, pf);
  cell (fakeram7_64x28) {
    pin (clk) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (clock_energy) {
          index_1 ("0.01, 0.2");
          values ("1.0, 1.0");
        }
        fall_power (clock_energy) {
          index_1 ("0.01, 0.2");
          values ("1.0, 1.0");
        }
      }
    }
    pin (ce_in) {
      direction : input;
    }
    pin (we_in) {
      direction : input;
    }
    bus (rd_out) {
      direction : output;
    }
  }
}
""")


# ==============================================================================
# Files
# ==============================================================================
def routed_def():
    escaped = {name: name.replace("[", "\\[").replace("]", "\\]") for name, *_ in INSTANCES}
    lines = [header("final.def", "routed layout of the power profile case"),
             "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case ;\n",
             "UNITS DISTANCE MICRONS 1000 ;\n", f"COMPONENTS {len(INSTANCES)} ;\n"]
    for index, (name, cell, *_) in enumerate(INSTANCES):
        lines.append(f"    - {escaped[name]} {cell} + PLACED ( {1000 * index} 0 ) N ;\n")
    lines.append("END COMPONENTS\n")
    lines.append(f"PINS {len(PORTS)} ;\n")
    for port, direction in PORTS:
        lines.append(f"    - {port} + NET {port}\n      + DIRECTION {direction} + USE SIGNAL ;\n")
    lines.append("END PINS\n")
    lines.append(f"NETS {len(NETS)} ;\n")
    for net, pins in NETS.items():
        terms = [f"( {'PIN' if instance == 'PIN' else escaped[instance]} {pin} )" for instance, pin in pins]
        # Long nets wrap as in a routed DEF
        lines.append(f"    - {net} {' '.join(terms[:3])}\n")
        if terms[3:]:
            lines.append(f"      {' '.join(terms[3:])}\n")
        lines.append("      + USE SIGNAL\n      + ROUTED M2 ( 100 200 ) ( 900 * )\n"
                     "      NEW M3 ( 900 200 ) ( * 700 ) ;\n")
    lines.append("END NETS\nEND DESIGN\n")
    return "".join(lines)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    power = os.path.join(FOLDER, "power")

    # The table's first line is its header, so it cannot say where it came from
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in INSTANCES:
        watts = [round(value * 1e-3, 9) for value in (internal, switching, leakage)]
        rows.append("\t".join([name, cell] + [repr(value) for value in watts + [round(sum(watts), 9)]]))
    write(os.path.join(power, "instances.tsv"), "\n".join(rows) + "\n")

    groups = [f"GROUP clock {name}" for name in CLOCK_GROUP]
    groups += [f"GROUP sequential {name}" for name in REGISTER_GROUP]
    write(os.path.join(power, "clocks.log"), header("clocks.log", "clock and register groups")
          + "\n".join(groups) + "\nCLOCK clk 1e-09 5\nSCRIPT FINISHED\n")
    write(os.path.join(power, "power.log"), header("power.log", "a power session that finished")
          + "PINS 48\nSCRIPT FINISHED\n")
    write(os.path.join(power, "power.tcl"), header("power.tcl", "the Liberty files of the session")
          + 'set ::so::libs [list "cells_TT.lib" "macro0.lib"]\n')
    write(os.path.join(power, "cells_TT.lib"), standard_cells())
    write(os.path.join(power, "macro0.lib"), memory_cell())

    activity = [f'set "::so::activity({name.replace("[", chr(92) + "[").replace("]", chr(92) + "]")})" '
                f"{{{rate:g} {duty:g}}}" for name, rate, duty in ACTIVITY]
    write(os.path.join(FOLDER, "activity", "activity.tcl"),
          header("activity.tcl", "workload activity by pin") + "\n".join(activity) + "\n")
    write(os.path.join(FOLDER, "final.def"), routed_def())
    write(os.path.join(FOLDER, "limits.toml"), header("limits.toml", "fixed memory power")
          + "[power]\nmacro_mw = { fakeram7_64x28 = 1.5 }\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_spares_cases.py  Writes placed designs with spare clusters
# ------------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# ==============================================================================
# Clusters
# ==============================================================================
# A cluster is one row of the tie cell and the mix of SPARE_CELLS, as the
# spares stage places it, from its lower left corner in DEF units, with
# the width and tied inputs of each cell. Dense clusters hold the mix of
# SPARE_DENSE_CELLS and are numbered after the others.
MIX = [
    ("inv", "INVx3_ASAP7_75t_L", 1, 270, ["A"]),
    ("buf", "BUFx12f_ASAP7_75t_L", 1, 972, ["A"]),
    ("bufx4", "BUFx4_ASAP7_75t_L", 1, 378, ["A"]),
    ("nand2", "NAND2x2_ASAP7_75t_L", 2, 540, ["A", "B"]),
    ("nor2", "NOR2x2_ASAP7_75t_L", 2, 540, ["A", "B"]),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1, 432, ["A1", "A2", "B"]),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1, 432, ["A1", "A2", "B"]),
    ("xor2", "XOR2x2_ASAP7_75t_L", 1, 594, ["A", "B"]),
    ("flop", "SDFHx1_ASAP7_75t_L", 1, 1350, ["D"]),
]
DENSE_MIX = [
    ("inv", "INVx3_ASAP7_75t_L", 2, 270, ["A"]),
    ("buf", "BUFx12f_ASAP7_75t_L", 1, 972, ["A"]),
    ("bufx4", "BUFx4_ASAP7_75t_L", 2, 378, ["A"]),
    ("nand2", "NAND2x2_ASAP7_75t_L", 2, 540, ["A", "B"]),
    ("nor2", "NOR2x2_ASAP7_75t_L", 2, 540, ["A", "B"]),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1, 432, ["A1", "A2", "B"]),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1, 432, ["A1", "A2", "B"]),
    ("xor2", "XOR2x2_ASAP7_75t_L", 1, 594, ["A", "B"]),
]
TIE = ("TIELOx1_ASAP7_75t_L", 162)
CLUSTERS = [(13392, 10800), (45360, 27000)]
DENSE_CLUSTERS = [(54000, 12150)]

# The dense cluster moved to 3.65 um from cluster 001, and a BUFx2 in place
# of one of its BUFx4, for two more bad cases
CROWDED = (44712, 23490)
WRONG = ("spare_002_bufx4_1", "BUFx2_ASAP7_75t_L", 270)

# A third cluster away from the logic, and a logic cell moved away from
# both clusters, for two of the bad cases
LONELY = (88020, 20250)
FAR = ("_003_", 1080, 37800)

# ==============================================================================
# Logic
# ==============================================================================
LOGIC = [
    ("input1", "BUFx2_ASAP7_75t_L", 1080, 20250),
    ("input2", "BUFx2_ASAP7_75t_L", 62100, 35100),
    ("output1", "BUFx2_ASAP7_75t_L", 59400, 16200),
    ("_001_", "INVx1_ASAP7_75t_L", 5400, 17280),
    ("_002_", "NAND2xp5_ASAP7_75t_L", 10800, 4050),
    ("_003_", "INVx1_ASAP7_75t_L", 25920, 18900),
    ("flop_a", "SDFHx1_ASAP7_75t_L", 4320, 4050),
    ("flop_b", "SDFHx1_ASAP7_75t_L", 27000, 14040),
    ("map_flop", "SDFHx1_ASAP7_75t_L", 51840, 32400),
    ("hold1", "HB1xp67_ASAP7_75t_L", 21600, 8100),
    ("scan_lockup_0", "DLLx1_ASAP7_75t_L", 34560, 21600),
    ("scan_out_buffer_0", "BUFx2_ASAP7_75t_L", 62100, 24300),
    ("scan_en_buffer_0", "BUFx6f_ASAP7_75t_L", 32400, 10800),
    ("clkbuf_0", "BUFx8_ASAP7_75t_L", 21600, 21600),
    ("clkbuf_1", "BUFx8_ASAP7_75t_L", 10800, 16200),
    ("clock_gate", "ICGx5_ASAP7_75t_L", 30240, 18900),
    ("map_clk_inverter_0", "INVx3_ASAP7_75t_L", 59400, 37800),
    ("map_clk_inverter_1", "INVx3_ASAP7_75t_L", 54000, 33750),
]
# Physical cells far from both clusters, which the reach leaves out
PHYSICAL = [
    ("tap_0", "TAPCELL_ASAP7_75t_L", 1080, 2700),
    ("fill_0", "FILLER_ASAP7_75t_L", 1080, 39690),
    ("decap_0", "DECAPx2_ASAP7_75t_L", 63000, 540),
]
PORTS = [("clk", "INPUT"), ("map_clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
         ("data_in", "INPUT"), ("map_in", "INPUT"), ("scan_out[0]", "OUTPUT"), ("data_out", "OUTPUT")]

# The chain runs flop_a, spare 000 (through a hold buffer), flop_b, the
# lockup latch, spare 001 and map_flop to scan_out[0]
NETS = [
    ("clk", ["PIN clk", "clkbuf_0 A"]),
    ("clk_root", ["clkbuf_0 Y", "clkbuf_1 A", "clock_gate CLK", "memory_0 clk"]),
    ("clknet_1", ["clkbuf_1 Y", "flop_a CLK", "spare_000_flop_0 CLK", "scan_lockup_0 CLK"]),
    ("clk_gated", ["clock_gate GCLK", "flop_b CLK"]),
    ("map_clk", ["PIN map_clk", "map_clk_inverter_0 A"]),
    ("map_clk_n", ["map_clk_inverter_0 Y", "map_clk_inverter_1 A"]),
    ("map_clknet", ["map_clk_inverter_1 Y", "spare_001_flop_0 CLK", "map_flop CLK"]),
    ("scan_en", ["PIN scan_en", "scan_en_buffer_0 A"]),
    ("scan_en_0", ["scan_en_buffer_0 Y", "flop_a SE", "flop_b SE", "map_flop SE", "clock_gate SE",
                   "spare_000_flop_0 SE", "spare_001_flop_0 SE"]),
    ("scan_in[0]", ["PIN scan_in[0]", "flop_a SI"]),
    ("chain_1", ["flop_a QN", "_002_ A", "spare_000_flop_0 SI"]),
    ("chain_2", ["spare_000_flop_0 QN", "hold1 A"]),
    ("chain_3", ["hold1 Y", "flop_b SI"]),
    ("chain_4", ["flop_b QN", "scan_lockup_0 D", "output1 A"]),
    ("chain_5", ["scan_lockup_0 Q", "spare_001_flop_0 SI"]),
    ("chain_6", ["spare_001_flop_0 QN", "map_flop SI"]),
    ("chain_7", ["map_flop QN", "scan_out_buffer_0 A"]),
    ("scan_out[0]", ["scan_out_buffer_0 Y", "PIN scan_out[0]"]),
    ("data_in", ["PIN data_in", "input1 A"]),
    ("net_in", ["input1 Y", "_001_ A"]),
    ("n1", ["_001_ Y", "flop_a D", "_002_ B"]),
    ("n2", ["_002_ Y", "flop_b D", "_003_ A"]),
    ("n3", ["_003_ Y", "clock_gate ENA"]),
    ("data_out", ["output1 Y", "PIN data_out"]),
    ("map_in", ["PIN map_in", "input2 A"]),
    ("map_net", ["input2 Y", "map_flop D"]),
]
# A few nets carry wiring, as in a routed DEF
WIRING = {
    "clk_root": "+ ROUTED M5 ( 21924 21735 ) ( * 31000 ) VIA56\n      NEW M6 ( 21924 31000 ) ( 30834 * ) ;",
    "n2": "+ ROUTED M2 ( 10908 4185 ) ( 26136 * )\n      NEW M3 ( 26136 4185 ) ( * 19035 ) ;",
}

VARIANTS = {
    "good_spares.def": "two complete clusters and a dense one as placed",
    "bad_spares_far.def": "one cell far from both clusters",
    "bad_spares_incomplete.def": "a cluster without its XOR2",
    "bad_spares_tie.def": "a NAND2 input off the tie net",
    "bad_spares_lonely.def": "a cluster with no logic nearby",
    "bad_spares_dense.def": "a dense cluster with a BUFx2 for a BUFx4",
    "bad_spares_spacing.def": "two cluster centres 3.65 um apart",
}
USED = "spares_used.txt"


def clusters(variant):
    """Spare cells and tie nets of every cluster."""
    places = [(place, MIX) for place in CLUSTERS + ([LONELY] if variant == "bad_spares_lonely.def" else [])]
    dense = [CROWDED] if variant == "bad_spares_spacing.def" else DENSE_CLUSTERS
    places += [(place, DENSE_MIX) for place in dense]
    cells = []
    nets = []
    for number, ((x, y), mix) in enumerate(places):
        prefix = f"spare_{number:03d}"
        loads = []
        cells.append((f"{prefix}_tie", TIE[0], x, y))
        x += TIE[1]
        for function, master, count, width, inputs in mix:
            for index in range(count):
                name = f"{prefix}_{function}_{index}"
                if variant == "bad_spares_incomplete.def" and name == "spare_001_xor2_0":
                    continue
                cell_master, cell_width = master, width
                if variant == "bad_spares_dense.def" and name == WRONG[0]:
                    cell_master, cell_width = WRONG[1:]
                cells.append((name, cell_master, x, y))
                x += cell_width
                loads += [f"{name} {pin}" for pin in inputs]
        nets.append((f"{prefix}_low", [f"{prefix}_tie L"] + loads))
    return cells, nets


def write(variant, out):
    cells, tie_nets = clusters(variant)
    logic = list(LOGIC)
    if variant == "bad_spares_far.def":
        logic = [(name, master) + (FAR[1:] if name == FAR[0] else (x, y)) for name, master, x, y in LOGIC]
    nets = [(name, list(ends)) for name, ends in NETS] + tie_nets
    edits = {
        "bad_spares_tie.def": [("spare_000_low", "spare_000_nand2_1 B", None),
                               ("n1", None, "spare_000_nand2_1 B")],
        # The third cluster's flop is clocked and stitched like the others
        "bad_spares_lonely.def": [("clknet_1", None, "spare_002_flop_0 CLK"),
                                  ("scan_en_0", None, "spare_002_flop_0 SE"),
                                  ("chain_7", "scan_out_buffer_0 A", "spare_002_flop_0 SI")],
    }
    for net, old, new in edits.get(variant, []):
        ends = dict(nets)[net]
        if old is not None:
            ends.remove(old)
        if new is not None:
            ends.append(new)
    if variant == "bad_spares_lonely.def":
        nets.append(("chain_8", ["spare_002_flop_0 QN", "scan_out_buffer_0 A"]))
    width = 100000 if variant == "bad_spares_lonely.def" else 64000

    out.write("# " + "-" * 78 + "\n")
    out.write(f"# {variant}  Generated by make_spares_cases.py, {VARIANTS[variant]}\n")
    out.write("# " + "-" * 78 + "\n")
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
    out.write("DESIGN aaf ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    out.write(f"DIEAREA ( 0 0 ) ( {width} 40000 ) ;\n")
    components = logic + cells + PHYSICAL + [("memory_0", "fakeram7_64x28", 24000, 30000)]
    out.write(f"COMPONENTS {len(components)} ;\n")
    for name, master, x, y in components:
        if name.startswith("spare_"):
            out.write(f"    - {name} {master} + FIXED ( {x} {y} ) N ;\n")
        elif name.startswith(("tap_", "memory_")):
            out.write(f"    - {name} {master} + SOURCE DIST\n      + FIXED ( {x} {y} ) N ;\n")
        else:
            out.write(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
    out.write("END COMPONENTS\n")
    out.write(f"PINS {len(PORTS)} ;\n")
    for name, direction in PORTS:
        use = "CLOCK" if name.endswith("clk") else "SIGNAL"
        out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use} ;\n")
    out.write("END PINS\n")
    out.write(f"NETS {len(nets)} ;\n")
    for name, ends in nets:
        connections = " ".join(f"( {end} )" for end in ends)
        use = "CLOCK" if name.startswith(("clk", "map_clk")) else "SIGNAL"
        out.write(f"    - {name} {connections} + USE {use}")
        out.write(f"\n      {WIRING[name]}\n" if name in WIRING else " ;\n")
    out.write("END NETS\nEND DESIGN\n")


def write_used(out):
    out.write("# spares_used.txt  Generated by make_spares_cases.py\n")
    out.write("spare_000_nand2_1\n")


if __name__ == "__main__":
    for variant in VARIANTS:
        with open(os.path.join(HERE, variant), "w") as out:
            write(variant, out)
    with open(os.path.join(HERE, USED), "w") as out:
        write_used(out)
    sys.exit(0)

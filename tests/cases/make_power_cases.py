#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_power_cases.py  Writes power tables for the power group script
# ------------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# One cell of each group, in watts: memory 2 mW, clock 1, register 3,
# synthesized inverter 0.5, logic 0.25, added repeater 0.125, and spares
# of 0.5 in all, the flop listed among the registers
INSTANCES = [
    ("u_mem", "fakeram7_64x28", 0.002),
    ("clkbuf_1", "BUFx8_ASAP7_75t_L", 0.001),
    ("u_reg", "SDFHx1_ASAP7_75t_L", 0.003),
    ("_12_", "INVx1_ASAP7_75t_L", 0.0005),
    ("_13_", "NAND2x1_ASAP7_75t_L", 0.00025),
    ("rebuffer7", "BUFx2_ASAP7_75t_L", 0.000125),
    ("FILLER_1", "FILLER_ASAP7_75t_L", 0.0),
    ("spare_000_flop_0", "SDFHx1_ASAP7_75t_L", 0.0004),
    ("spare_000_inv_0", "INVx2_ASAP7_75t_L", 0.00005),
    ("spare_000_tie", "TIELOx1_ASAP7_75t_L", 0.00005),
]
GROUPS = ["GROUP clock clkbuf_1", "GROUP sequential u_reg", "GROUP sequential spare_000_flop_0"]


def write(folder, broken=False):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "instances.tsv"), "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for index, (name, cell, watts) in enumerate(INSTANCES):
            if broken and index == 3:
                table.write(f"{name}\t{cell}\t{watts}\n")
            else:
                table.write(f"{name}\t{cell}\t{watts}\t0.0\t0.0\t{watts}\n")
    with open(os.path.join(folder, "clocks.log"), "w") as log:
        log.write("\n".join(GROUPS) + "\n")


if __name__ == "__main__":
    write(os.path.join(HERE, "power", "good"))
    write(os.path.join(HERE, "power", "bad"), broken=True)
    sys.exit(0)

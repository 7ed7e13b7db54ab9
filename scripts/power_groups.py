#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Power of the sign-off analysis by cell group
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import tomllib

GROUPS = ["memories", "clock network", "registers", "combinational logic", "repeaters", "spare cells"]
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MEMORY = re.compile(r"^fakeram7_")
SYNTHESIZED = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_\d{3}_")


# =============================================================================
# Inputs
# =============================================================================
def read_groups(path):
    """Clock and register cells, as the sign-off's power session listed them."""
    clock = set()
    sequential = set()
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                if fields[1] == "clock":
                    clock.add(fields[2])
                elif fields[1] == "sequential":
                    sequential.add(fields[2])
    if not clock or not sequential:
        raise ValueError(f"{path}: no clock or register group")
    return clock, sequential


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header")
        total = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: unparsed line")
            rows.append((fields[0], fields[1], float(fields[total])))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


# =============================================================================
# Groups
# =============================================================================
def group_of(instance, cell, clock, sequential):
    if MEMORY.match(cell):
        return "memories"
    if PHYSICAL.match(cell):
        return None
    # A spare flop's own row holds the internal power of its clock pin, so
    # the whole flop goes here. The leaf net's switching power stays with the
    # clock buffer that drives it.
    if SPARE.match(instance):
        return "spare cells"
    if instance in clock:
        return "clock network"
    if instance in sequential:
        return "registers"
    if REPEATER.match(cell) and not SYNTHESIZED.match(instance.split("/")[-1]):
        return "repeaters"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="the power folder of a sign-off run")
    parser.add_argument("--limits", required=True,
                        help="limits file whose [power] macro_mw the sign-off adds for each memory")
    args = parser.parse_args()

    try:
        clock, sequential = read_groups(os.path.join(args.power_dir, "clocks.log"))
        rows = read_instances(os.path.join(args.power_dir, "instances.tsv"))
        with open(args.limits, "rb") as limits:
            macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power_groups: {error}")
        return 1

    power = collections.Counter()
    cells = collections.Counter()
    for instance, cell, watts in rows:
        group = group_of(instance, cell, clock, sequential)
        if group is None:
            continue
        power[group] += watts * 1e3
        cells[group] += 1
        if group == "memories":
            if cell not in macro_mw:
                print(f"FAIL power_groups: no macro_mw for {cell}")
                return 1
            power[group] += macro_mw[cell]

    print(f"{'Group':<22} {'Cells':>7} {'Power (mW)':>11}")
    for group in GROUPS:
        print(f"{group:<22} {cells[group]:>7} {power[group]:>11.2f}")
    print(f"{'total':<22} {sum(cells.values()):>7} {sum(power.values()):>11.2f}")
    print("PASS power_groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())

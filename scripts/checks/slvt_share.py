#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py  SLVT share of the standard cells
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# Physical cells carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
KIT_CELL = re.compile(r"_ASAP7_75t_")


def fail(message):
    print(f"FAIL slvt_share {message}")
    sys.exit(1)


def masters_in_def(lines):
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            return
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                yield match.group(1)


def masters_in_verilog(lines):
    for line in lines:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--max", type=float, required=True, help="largest share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as lines:
            reader = masters_in_def if args.design.endswith(".def") else masters_in_verilog
            masters = Counter(reader(lines))
    except OSError as error:
        fail(f"cannot read {args.design}: {error.strerror}")

    flavours = Counter()
    for master, count in masters.items():
        if not KIT_CELL.search(master) or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            fail(f"cell {master} has no known threshold flavour")
        flavours[match.group(1)] += count
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cells in {args.design}")

    share = 100.0 * flavours["SL"] / cells
    print(f"slvt_share  {args.design}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
        print(f"{name:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / cells:>6.1f}%")
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} slvt_share {share:.1f}% of {cells} standard cells (max {args.max:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

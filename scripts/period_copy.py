#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# period_copy.py  Design file and constraints with clk at another period
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import sys


# =============================================================================
# Design file
# =============================================================================
def moved(path, constraints, copy):
    prefix = constraints.rstrip("/") + "/"
    return copy + "/" + path[len(prefix):] if path.startswith(prefix) else path


def retime_design(source, target, clock, period_ns, constraints, copy):
    with open(source) as stream:
        design = json.load(stream)

    # The testbench runs at the first clock's period, which the sign-off
    # passes as +period_ns, so the clock must come first to be retimed.
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != clock:
        raise ValueError(f"{source}: {clock} is not the first clock, whose period the testbench takes")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    flow = design.get("flow") or {}
    if "sdc" in flow:
        flow["sdc"] = [moved(path, constraints, copy) for path in flow["sdc"]]

    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


# =============================================================================
# Constraints
# =============================================================================
def retime_constraints(source, target, variable, period_ps):
    if not os.path.isdir(source):
        raise ValueError(f"{source}: no constraints folder")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # Every bound that follows the clock is derived from this one line, so
    # it must stand exactly once in the folder and hold a number.
    pattern = re.compile(rf"^set {re.escape(variable)} (\S+)[ \t]*$", re.M)
    found = []
    for name in sorted(os.listdir(target)):
        path = os.path.join(target, name)
        if os.path.isfile(path):
            with open(path) as stream:
                text = stream.read()
            found += [(path, text, match) for match in pattern.finditer(text)]
    if len(found) != 1:
        raise ValueError(f"{source}: 'set {variable}' stands {len(found)} times, and exactly one is needed")

    path, text, match = found[0]
    try:
        old = float(match[1])
    except ValueError:
        raise ValueError(f"{path}: {variable} is {match[1]}, not a number of ps") from None
    with open(path, "w") as stream:
        stream.write(text[:match.start()] + f"set {variable} {period_ps}" + text[match.end():])
    return path, old


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Copy design.json and a constraints folder with one clock at another period")
    parser.add_argument("--design", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--clock", required=True, help="port of the clock, first in design.json")
    parser.add_argument("--variable", required=True, help="SDC variable that holds its period in ps")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for design.json and constraints/")
    args = parser.parse_args()

    if args.period_ps <= 0:
        sys.exit(f"period_copy: --period-ps must be above zero, not {args.period_ps}")
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, "constraints")
    design = os.path.join(args.out, "design.json")
    if os.path.exists(design):
        os.remove(design)
    try:
        path, old = retime_constraints(args.constraints, copy, args.variable, args.period_ps)
        retime_design(args.design, design, args.clock, args.period_ps / 1000, args.constraints, copy)
    except (OSError, ValueError) as error:
        sys.exit(f"period_copy: {error}")
    print(f"{args.clock} at {args.period_ps} ps: {design}, {path} ({args.variable} {old:g} to {args.period_ps})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_figures.py  Workload power of two sign-off runs side by side
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# The power check splits the Liberty power by kind and the whole power,
# power.macro_mw included, by group of cells
KINDS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
PARTS = KINDS + GROUPS


# =============================================================================
# Inputs
# =============================================================================
def read_run(path):
    """Figures of the power check, the clk period that it judged and the DEF's digest"""
    with open(path) as stream:
        report = json.load(stream)
    check = (report.get("checks") or {}).get("power")
    if check is None:
        raise ValueError(f"{path}: no power check")
    if check.get("status") != "pass":
        raise ValueError(f"{path}: the power check is {check.get('status')}")

    figures = {name: entry.get("value") for name, entry in (check.get("figures") or {}).items()}
    needed = ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in PARTS]
    if missing := [name for name in needed if not isinstance(figures.get(name), (int, float))]:
        raise ValueError(f"{path}: no {', '.join(missing)} in the power check")

    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "period/clk"]
    period = re.search(r"signs it off at ([\d.]+) ns", texts[0]) if texts else None
    if period is None:
        raise ValueError(f"{path}: the power check states no clk period")

    layouts = {name: digest for name, digest in (report.get("inputs") or {}).items() if name.endswith("final.def")}
    return {"name": report.get("name", "?"), "period_ps": round(float(period[1]) * 1000),
            "figures": figures, "seconds": check.get("seconds"), "layouts": layouts}


# =============================================================================
# Table
# =============================================================================

def same_layouts(mine, theirs):
    """True when every layout that both runs name has the same digest.

    A whole sign-off of the ECO also names the base's final.def, which a
    power run alone does not, so only the layouts named by both count; two
    runs that share none judged different layouts."""
    shared = set(mine) & set(theirs)
    return bool(shared) and all(mine[name] == theirs[name] for name in shared)

def rows(run):
    figures = run["figures"]
    yield "Power on the workload, mW", figures["power_mw"], 2
    yield "By kind, from Liberty", None, None
    for part in KINDS:
        yield f"  {part}", figures[f"{part}_power_mw"], 2
    yield "By group", None, None
    for part in GROUPS:
        yield f"  {part}", figures[f"{part}_power_mw"], 2
    yield "Workload, ns", figures["workload_ns"], 0
    yield "Power check, s", run["seconds"], 0


def cell(value, digits):
    return f"{value:>12,.{digits}f}" if isinstance(value, (int, float)) else f"{'-':>12}"


def main():
    parser = argparse.ArgumentParser(description="Print the power figures of a sign-off run beside another's")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--beside", help="report.json of the run to compare with")
    args = parser.parse_args()

    try:
        run = read_run(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"power_figures: {error}")

    # The run to compare with is only shown, so a missing or failed one is
    # reported and leaves the exit status alone.
    other, why = None, None
    if args.beside:
        try:
            other = read_run(args.beside)
        except (OSError, ValueError) as error:
            why = str(error)

    heading = f"{run['period_ps']} ps"
    columns = f"{'Figure':<28}{heading:>12}"
    if other:
        columns += f"{str(other['period_ps']) + ' ps':>12}{'Change':>10}"
    print(f"Workload power of {run['name']}, clk at {run['period_ps']} ps ({os.path.dirname(args.report)})")
    print(columns)
    others = list(rows(other)) if other else []
    for index, (label, value, digits) in enumerate(rows(run)):
        if digits is None:
            print(label)
            continue
        line = f"{label:<28}{cell(value, digits)}"
        if other:
            base = others[index][1]
            line += cell(base, digits)
            if digits == 2 and base:
                line += f"{100 * (value - base) / base:>+9.1f}%"
        print(line)

    if why:
        print(f"note: nothing to compare with ({why})")
    elif other and not same_layouts(run["layouts"], other["layouts"]):
        print(f"note: the two runs judged different layouts ({os.path.dirname(args.beside)} is of another final.def)")


if __name__ == "__main__":
    main()

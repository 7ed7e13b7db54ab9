#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_signoff.py  Block model against a sign-off run's port timing
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys

from liberty_check import CHECK_TYPES, LibertyError, Model, read_figures

NAME = "liberty_signoff"
KINDS = ("setup", "hold", "output_max", "output_min")
# An early output delay is pessimistic when the model gives it earlier
EARLY = ("output_min",)
# Figures are stated to 0.001 ps
PRECISION = 3


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


# ==============================================================================
# Sign-off run
# ==============================================================================
def layout_of(report_path, design_path, run_def=None):
    """The run's digest of its layout DEF, which must be the design's own. A
    run that also read another DEF (an ECO's frozen start) names its own
    layout by the path given."""
    with open(report_path) as file:
        report = json.load(file)
    inputs = report.get("inputs", {})
    if run_def is not None:
        layouts = [name for name in inputs if name == run_def]
        if not layouts:
            raise LibertyError(f"{report_path} names no input {run_def}")
    else:
        layouts = [name for name in inputs if name.endswith("final.def")]
    if len(layouts) != 1:
        raise LibertyError(f"{report_path} names {len(layouts)} layout DEFs, not one")
    digest = hashlib.sha256()
    with open(design_path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[layouts[0]]:
        raise LibertyError(f"the sign-off run timed another layout than {design_path}")
    return report.get("verdict", "?"), digest.hexdigest()


# ==============================================================================
# Comparison
# ==============================================================================
def gaps(model, rows, load):
    """Model minus sign-off for every figure, by kind, and the faults found."""
    found = {kind: [] for kind in KINDS}
    faults = []
    timed = set()
    skipped = set()
    for row in rows:
        if row["kind"] == "path_delay":
            skipped.add(row["port"])
            continue
        if row["kind"] not in KINDS:
            faults.append(f"unknown figure kind '{row['kind']}' for {row['port']}")
            continue
        timed.add((row["port"], row["clock"], row["kind"] if row["kind"] in CHECK_TYPES else "output"))
        value = model.figure(row, load)
        if value is None:
            faults.append(f"no {row['kind']} arc for {row['port']} against {row['clock']} in the model")
            continue
        found[row["kind"]].append((value - row["figure"], row))
    for port, clock, name in sorted(model.covered() - timed):
        if port not in skipped:
            faults.append(f"the sign-off run has no {name} figure of {port} against {clock}")
    return found, sorted(skipped), faults


def pessimism(kind, gap):
    """How far the model is on the safe side of the sign-off, in ps."""
    return round(-gap if kind in EARLY else gap, PRECISION)


def outside(found, bound):
    """Every arc that is optimistic or pessimistic by more than the bound."""
    faults = []
    for kind in KINDS:
        for gap, row in found[kind]:
            margin = pessimism(kind, gap)
            if 0 <= margin <= bound:
                continue
            model = row["figure"] + gap
            what = "optimistic" if margin < 0 else "pessimistic"
            faults.append((margin, f"{kind} {row['port']} {row['edge']} against {row['clock']}: model {model:.3f} ps, "
                                   f"sign-off {row['figure']:.3f} ps, {abs(margin):.3f} ps {what}"))
    return faults


def table_lines(corner, found):
    lines = []
    for kind in KINDS:
        if not found[kind]:
            continue
        values = [gap for gap, _ in found[kind]]
        gap, row = max(found[kind], key=lambda item: abs(item[0]))
        lines.append("\t".join([corner, kind, str(len(values)), f"{min(values):.2f}", f"{max(values):.2f}",
                                f"{gap:.2f}", f"{row['port']} {row['edge']}"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("figures", help="port figures of the sign-off run (liberty_signoff.tcl)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load in fF")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimism allowed, ps")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--design", required=True, help="layout DEF that the model was built from")
    parser.add_argument("--run-def", help="the run's own layout DEF, as its report names it, where it read more than one")
    parser.add_argument("--table", required=True, help="table to write")
    options = parser.parse_args()

    print(f"{NAME} {options.model} against {options.figures}, corner {options.corner}")
    try:
        verdict, digest = layout_of(options.report, options.design, options.run_def)
        with open(options.model) as file:
            model = Model(file.read())
        with open(options.figures) as file:
            rows = read_figures(file.read())
    except (OSError, ValueError, LibertyError) as error:
        fail(f"{options.corner}: {error}")
    if not rows:
        fail(f"{options.corner}: no port figures")

    found, skipped, faults = gaps(model, rows, options.load)
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(f"{options.corner}: {len(faults)} figures missing or unread")

    lines = table_lines(options.corner, found)
    os.makedirs(os.path.dirname(os.path.abspath(options.table)), exist_ok=True)
    with open(options.table, "w") as table:
        table.write(f"# model minus sign-off (ps), run {os.path.dirname(options.report) or '.'}, "
                    f"verdict {verdict}, layout {digest[:12]}\n")
        table.write("# " + "\t".join(["corner", "kind", "figures", "lowest", "highest", "largest", "where"]) + "\n")
        table.write("\n".join(lines) + "\n")
    for line in lines:
        print("  " + line.replace("\t", "  "))
    if skipped:
        print(f"  not compared, timed by a path delay alone: {' '.join(skipped)}")
    compared = sum(len(values) for values in found.values())
    margins = [pessimism(kind, gap) for kind in KINDS for gap, _ in found[kind]]
    if not margins:
        fail(f"{options.corner}: no figure compared")
    summary = f"{compared} figures read, pessimism {min(margins):.3f} to {max(margins):.3f} ps"
    faults = outside(found, options.pessimism)
    for _, fault in sorted(faults):
        print(f"  {options.corner} {fault}")
    if faults:
        optimistic = sum(1 for margin, _ in faults if margin < 0)
        fail(f"{options.corner}: {optimistic} arcs optimistic and {len(faults) - optimistic} pessimistic by more "
             f"than {options.pessimism:g} ps; {summary}")
    print(f"PASS {NAME} {options.corner}: {summary}, table {options.table}")


if __name__ == "__main__":
    main()

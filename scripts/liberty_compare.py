#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_compare.py  Port timing moves between two sets of block models
# ------------------------------------------------------------------------------

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from liberty_check import LibertyError, Table, block_cell, parse  # noqa: E402

NAME = "liberty_compare"
TIME_VALUES = ("max_transition",)
LOAD_VALUES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance")
KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "recovery", "recovery_falling": "recovery",
    "removal_rising": "removal", "removal_falling": "removal",
    "rising_edge": "clock-to-output", "falling_edge": "clock-to-output",
    "combinational": "delay", "combinational_rise": "delay", "combinational_fall": "delay",
    "min_pulse_width": "minimum pulse width", "minimum_period": "minimum period",
    "min_clock_tree_path": "clock tree, earliest", "max_clock_tree_path": "clock tree, latest",
}
AXES = {
    "related_pin_transition": "clock slew",
    "constrained_pin_transition": "data slew",
    "input_net_transition": "input slew",
    "total_output_net_capacitance": "load",
}


# ==============================================================================
# Models
# ==============================================================================
class Arc:
    def __init__(self, pin, related, kind, tables):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.tables = tables

    @property
    def name(self):
        return f"{self.kind} {self.pin}" + (f" against {self.related}" if self.related != "-" else "")


class Model:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            text = file.read()
        try:
            self.read(text)
        except (LibertyError, ValueError) as error:
            raise LibertyError(f"{path}: {error}") from None

    def read(self, text):
        library = parse(text)
        self.time_unit = unit(library.attributes.get("time_unit", ""), "time_unit")
        load = library.complex.get("capacitive_load_unit", [])
        if len(load) != 2:
            raise LibertyError("no capacitive_load_unit")
        self.load_unit = unit(load[0] + load[1], "capacitive_load_unit")
        cell, templates, pins = block_cell(library)
        self.cell = cell.name
        self.values = {}
        self.arcs = {}
        for pin in pins:
            for key in TIME_VALUES + LOAD_VALUES:
                if key in pin.attributes:
                    self.values[(pin.name, key)] = float(pin.attributes[key])
            seen = {}
            for timing in pin.children("timing"):
                kind = arc_kind(timing)
                related = timing.attributes.get("related_pin", "-")
                order = seen.setdefault((related, kind), itertools.count())
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                self.arcs[(pin.name, related, kind, next(order))] = Arc(pin.name, related, kind, tables)


def unit(text, what):
    """Unit name of a Liberty unit of one, such as 1ps or 1fF."""
    text = text.strip()
    if not text.startswith("1") or not text[1:].isalpha():
        raise LibertyError(f"{what} '{text}' is not a unit of one")
    return text[1:]


def arc_kind(timing):
    timing_type = timing.attributes.get("timing_type", "combinational")
    kind = KINDS.get(timing_type, timing_type)
    # The model writer keeps the early clock-to-output delays in the groups
    # that carry an sdf_cond and the late ones in the others
    if kind == "clock-to-output":
        kind += ", earliest" if "sdf_cond" in timing.attributes else ", latest"
    return kind


# ==============================================================================
# Comparison
# ==============================================================================
class Move:
    def __init__(self, name, table, change, base, eco, point, moved, total):
        self.name = name
        self.table = table
        self.change = change
        self.base = base
        self.eco = eco
        self.point = point
        self.moved = moved
        self.total = total


def table_points(base, eco):
    if not base.variables:
        return [{}]
    axes = [sorted(set(first) | set(second)) for first, second in zip(base.indices, eco.indices)]
    return [dict(zip(base.variables, values)) for values in itertools.product(*axes)]


def compare_arc(base, eco, threshold):
    """Largest change of an arc over its tables, at the union of both tables' index points."""
    worst = None
    moved = 0
    total = 0
    for name in sorted(set(base.tables) | set(eco.tables)):
        if name not in base.tables or name not in eco.tables:
            raise LibertyError(f"{base.name}: table {name} is in one model only")
        first, second = base.tables[name], eco.tables[name]
        if first.variables != second.variables:
            raise LibertyError(f"{base.name}: table {name} has other variables in the two models")
        for point in table_points(first, second):
            before, after = first.lookup(**point), second.lookup(**point)
            change = after - before
            total += 1
            if abs(change) > threshold:
                moved += 1
            if worst is None or abs(change) > abs(worst[0]):
                worst = (change, name, before, after, point)
    if worst is None or moved == 0:
        return None
    change, name, before, after, point = worst
    return Move(base.name, name, change, before, after, point, moved, total)


def compare(base, eco, threshold):
    if (base.time_unit, base.load_unit) != (eco.time_unit, eco.load_unit):
        raise LibertyError(f"units differ: {base.time_unit} and {base.load_unit} against "
                           f"{eco.time_unit} and {eco.load_unit}")
    if base.cell != eco.cell:
        raise LibertyError(f"cells differ: {base.cell} against {eco.cell}")
    arcs = []
    for key in sorted(set(base.arcs) & set(eco.arcs)):
        move = compare_arc(base.arcs[key], eco.arcs[key], threshold)
        if move is not None:
            arcs.append(move)
    values = []
    for key in sorted(set(base.values) & set(eco.values)):
        pin, name = key
        change = eco.values[key] - base.values[key]
        if abs(change) > threshold:
            values.append(Move(f"{name} {pin}", name, change, base.values[key], eco.values[key], {}, 1, 1))
    alone = [f"only in the base: {base.arcs[key].name}" for key in sorted(set(base.arcs) - set(eco.arcs))]
    alone += [f"only in the ECO: {eco.arcs[key].name}" for key in sorted(set(eco.arcs) - set(base.arcs))]
    alone += [f"only in the base: {name} {pin}" for pin, name in sorted(set(base.values) - set(eco.values))]
    alone += [f"only in the ECO: {name} {pin}" for pin, name in sorted(set(eco.values) - set(base.values))]
    return arcs, values, alone


# ==============================================================================
# Report
# ==============================================================================
def where(point):
    return ", ".join(f"{AXES.get(axis, axis)} {value:g}" for axis, value in point.items()) or "scalar"


def columns(rows):
    """Rows aligned under their heading, numbers to the right."""
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    right = [row[:1] in "+-0123456789" for row in rows[1]]
    return ["    " + "  ".join(cell.rjust(width) if flush else cell.ljust(width)
                             for cell, width, flush in zip(row, widths, right)).rstrip() for row in rows]


def report(corner, base, eco, arcs, values, alone):
    lines = [f"corner {corner}: {base.path} against {eco.path}"]
    time_unit, load_unit = base.time_unit, base.load_unit
    if arcs:
        rows = [["arc", "table", "change", "base", "ECO", "points", "at"]]
        for move in sorted(arcs, key=lambda move: -abs(move.change)):
            rows.append([move.name, move.table, f"{move.change:+.2f}", f"{move.base:.2f}", f"{move.eco:.2f}",
                         f"{move.moved}/{move.total}", where(move.point)])
        lines += [f"  arcs that moved, in {time_unit}"] + columns(rows)
    if values:
        rows = [["pin value", "change", "base", "ECO", "unit"]]
        for move in sorted(values, key=lambda move: (move.table, -abs(move.change))):
            name = time_unit if move.table in TIME_VALUES else load_unit
            rows.append([move.name, f"{move.change:+.4f}", f"{move.base:.4f}", f"{move.eco:.4f}", name])
        lines += ["  pin values that moved"] + columns(rows)
    lines += [f"  {line}" for line in alone]

    summary = f"{corner}: {len(arcs)} of {len(set(base.arcs) & set(eco.arcs))} arcs moved"
    if arcs:
        top = max(arcs, key=lambda move: abs(move.change))
        summary += f", largest {top.change:+.2f} {time_unit} ({top.name}, {top.table})"
    summary += f"; {len(values)} of {len(set(base.values) & set(eco.values))} pin values moved"
    for group, unit_name in ((TIME_VALUES, time_unit), (LOAD_VALUES, load_unit)):
        moved = [move for move in values if move.table in group]
        if moved:
            top = max(moved, key=lambda move: abs(move.change))
            summary += f", largest {top.change:+.4f} {unit_name} ({top.name})"
    if alone:
        summary += f"; {len(alone)} arcs or values in one model only"
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="Port timing arcs and pin values that moved between "
                                                 "the base's block models and the ECO's")
    parser.add_argument("base", help="folder of the base's models")
    parser.add_argument("eco", help="folder of the ECO's models")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pattern", default="aaf_{corner}.lib", help="model file name in each folder")
    parser.add_argument("--threshold", type=float, default=0.0,
                        help="smallest change that counts as a move, in the models' units")
    parser.add_argument("--output", help="report to write as well")
    options = parser.parse_args()

    body = []
    summaries = []
    failures = []
    for corner in options.corners:
        paths = [os.path.join(folder, options.pattern.format(corner=corner)) for folder in (options.base, options.eco)]
        try:
            base, eco = (Model(path) for path in paths)
            arcs, values, alone = compare(base, eco, options.threshold)
        except OSError as error:
            failures.append(f"FAIL {NAME} {corner}: cannot read {error.filename}: {error.strerror}")
            continue
        except (LibertyError, ValueError) as error:
            failures.append(f"FAIL {NAME} {corner}: {error}")
            continue
        lines, summary = report(corner, base, eco, arcs, values, alone)
        body += lines + [""]
        summaries.append(summary)

    text = "\n".join(body + summaries) + "\n" if summaries else ""
    print(text, end="")
    for failure in failures:
        print(failure)
    if failures:
        return 1
    if options.output:
        with open(options.output + ".part", "w") as target:
            target.write(text)
        os.replace(options.output + ".part", options.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_check.py  Block model against the block's own port timing
# ------------------------------------------------------------------------------

import argparse
import bisect
import math
import re
import sys

NAME = "liberty_check"
CHECK_TYPES = {"setup": ("setup_rising", "recovery_rising"), "hold": ("hold_rising", "removal_rising")}
DELAY_TYPES = ("rising_edge",)
# The model states its area to 0.001 um2
AREA_TOLERANCE = 0.001
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


# ==============================================================================
# Liberty reading
# ==============================================================================
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse(text):
    words = tokens(text)
    position = 0

    def expect(symbol):
        nonlocal position
        if position >= len(words) or words[position] != symbol:
            found = words[position] if position < len(words) else "end of file"
            raise LibertyError(f"expected '{symbol}' at token {position}, found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position] != ")":
            if words[position] != ",":
                values.append(words[position])
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            word = words[position]
            position += 1
            if position >= len(words):
                raise LibertyError(f"statement '{word}' is cut off")
            if words[position] == ":":
                position += 1
                value = words[position]
                position += 1
                expect(";")
                group.attributes[word] = value
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(word, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.complex[word] = values
            else:
                raise LibertyError(f"cannot read the statement at '{word}'")

    if not words or words[0] != "library":
        raise LibertyError("no library group")
    position = 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    expect("}")
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        variables = {}
        indices = {}
        template = templates.get(group.name)
        if group.name != "scalar" and template is None:
            raise LibertyError(f"table template '{group.name}' is not defined")
        for number in (1, 2):
            if template is not None and f"variable_{number}" in template.attributes:
                variables[number] = template.attributes[f"variable_{number}"]
                indices[number] = numbers(template.complex.get(f"index_{number}", []))
            if f"index_{number}" in group.complex:
                indices[number] = numbers(group.complex[f"index_{number}"])
        self.variables = [variables[number] for number in sorted(variables)]
        self.indices = [indices[number] for number in sorted(variables)]
        values = numbers(group.complex.get("values", []))
        width = len(self.indices[1]) if len(self.indices) == 2 else 1
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(values) != expected:
            raise LibertyError(f"table has {len(values)} values for {expected} index points")
        self.rows = [values[start:start + width] for start in range(0, len(values), width)]

    def lookup(self, **points):
        if not self.variables:
            return self.rows[0][0]
        where = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in points:
                raise LibertyError(f"no value given for table variable '{variable}'")
            where.append(span(index, points[variable]))
        if len(where) == 1:
            (low, high, share), = where
            column = [row[0] for row in self.rows] if len(self.rows) > 1 else self.rows[0]
            return column[low] + share * (column[high] - column[low])
        (row_low, row_high, row_share), (column_low, column_high, column_share) = where

        def along(row):
            return row[column_low] + column_share * (row[column_high] - row[column_low])
        low, high = along(self.rows[row_low]), along(self.rows[row_high])
        return low + row_share * (high - low)


def span(index, value):
    """Neighbouring points and the share between them, extrapolating at the ends."""
    if len(index) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])


# ==============================================================================
# Model
# ==============================================================================
def block_cell(library):
    """The one cell of a block's model, its table templates and its pins,
    bus bits included."""
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"the model holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    return cell, templates, pins


class Model:
    def __init__(self, text):
        library = parse(text)
        cell, templates, pins = block_cell(library)
        self.cell = cell.name
        self.area = float(cell.attributes.get("area", 0.0))
        self.pins = {}
        for pin in pins:
            self.pins[pin.name] = pin
        self.arcs = {}
        for name, pin in self.pins.items():
            for timing in pin.children("timing"):
                related = timing.attributes.get("related_pin")
                kind = timing.attributes.get("timing_type", "combinational")
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                self.arcs.setdefault((name, related, kind), []).append(tables)

    def input_capacitance(self):
        """Largest capacitance of each input pin but the clocks, in fF."""
        found = {}
        for name, pin in self.pins.items():
            if pin.attributes.get("direction") != "input" or self.is_clock(name):
                continue
            values = [float(pin.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                      if key in pin.attributes]
            found[name] = max(values, default=0.0)
        return found

    def is_clock(self, pin):
        return self.pins.get(pin) is not None and self.pins[pin].attributes.get("clock") == "true"

    def figure(self, row, load):
        port, clock, edge = row["port"], row["clock"], row["edge"]
        if row["kind"] in CHECK_TYPES:
            kinds, table = CHECK_TYPES[row["kind"]], f"{edge}_constraint"
            points = {"related_pin_transition": row["clock_slew"], "constrained_pin_transition": row["data_slew"]}
        else:
            kinds, table = DELAY_TYPES, f"cell_{edge}"
            points = {"input_net_transition": row["clock_slew"], "total_output_net_capacitance": load}
        values = [tables[table].lookup(**points)
                  for kind in kinds for tables in self.arcs.get((port, clock, kind), []) if table in tables]
        if not values:
            return None
        return min(values) if row["kind"] == "output_min" else max(values)

    def covered(self):
        """Port, clock and kind of every check and delay arc in the model."""
        found = set()
        for (port, related, kind) in self.arcs:
            for name, kinds in list(CHECK_TYPES.items()) + [("output", DELAY_TYPES)]:
                if kind in kinds:
                    found.add((port, related, name))
        return found


# ==============================================================================
# Figures of the routed block
# ==============================================================================
def read_figures(text):
    rows = []
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("# end"):
            ended = True
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise LibertyError(f"figures line {number} has {len(fields)} fields, not 7")
        kind, port, clock, edge, figure, data_slew, clock_slew = fields
        try:
            rows.append({"kind": kind, "port": port, "clock": clock, "edge": edge, "figure": float(figure),
                         "data_slew": None if data_slew == "-" else float(data_slew),
                         "clock_slew": float(clock_slew)})
        except ValueError:
            raise LibertyError(f"figures line {number} cannot be read: {line}")
        values = [rows[-1][key] for key in ("figure", "data_slew", "clock_slew") if rows[-1][key] is not None]
        if not all(math.isfinite(value) for value in values):
            raise LibertyError(f"figures line {number} holds no finite figure: {line}")
    if not ended:
        raise LibertyError("the figures end early (no '# end' line)")
    return rows


# ==============================================================================
# Outline
# ==============================================================================
def outline_area(path):
    """Area of the DEF's die outline in um2, a box or a rectilinear polygon."""
    units = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                break
        else:
            raise LibertyError(f"{path} has no DIEAREA line")
    if units is None:
        raise LibertyError(f"{path} gives no UNITS ahead of its DIEAREA")
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise LibertyError(f"{path} has a DIEAREA of {len(points)} points")
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2 / units ** 2


# ==============================================================================
# Comparison
# ==============================================================================
def compare(model, rows, load, tolerance, outline, pin_limit):
    faults = []
    worst = (0.0, None)
    compared = 0
    timed = set()
    skipped = set()
    for row in rows:
        if row["kind"] == "path_delay":
            skipped.add(row["port"])
            continue
        if row["kind"] not in ("setup", "hold", "output_max", "output_min"):
            faults.append(f"unknown figure kind '{row['kind']}' for {row['port']}")
            continue
        name = row["kind"] if row["kind"] in CHECK_TYPES else "output"
        timed.add((row["port"], row["clock"], name))
        value = model.figure(row, load)
        if value is None:
            faults.append(f"no {row['kind']} arc for {row['port']} against {row['clock']}")
            continue
        compared += 1
        gap = value - row["figure"]
        if abs(gap) > abs(worst[0]):
            worst = (gap, row)
        if abs(gap) > tolerance:
            faults.append(f"{row['kind']} {row['port']} {row['edge']} against {row['clock']}: "
                          f"model {value:.2f} ps, routed {row['figure']:.2f} ps")
    for port, clock, name in sorted(model.covered() - timed):
        if port not in skipped:
            faults.append(f"the model has a {name} arc of {port} against {clock} that the routed block does not time")
    for clock in sorted({row["clock"] for row in rows}):
        if not model.is_clock(clock):
            faults.append(f"clock pin {clock} is not marked as a clock")
    if abs(model.area - outline) > AREA_TOLERANCE:
        faults.append(f"the model's area {model.area:.3f} um2 is not the outline's {outline:.3f} um2")
    for pin, capacitance in sorted(model.input_capacitance().items()):
        if capacitance > pin_limit:
            faults.append(f"input {pin} presents {capacitance:.4f} fF, over the pin limit of {pin_limit:g} fF")
    return compared, worst, sorted(skipped), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("figures", help="port figures of the routed block (liberty_check.tcl)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load in fF")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--outline", required=True, help="routed DEF, whose outline gives the model's area")
    parser.add_argument("--pin-cap", type=float, required=True, help="largest capacitance of a data input, fF")
    options = parser.parse_args()

    print(f"{NAME} {options.model} against {options.figures}, corner {options.corner}")
    try:
        with open(options.model) as file:
            model = Model(file.read())
        with open(options.figures) as file:
            rows = read_figures(file.read())
        outline = outline_area(options.outline)
    except (OSError, LibertyError) as error:
        fail(f"{options.corner}: {error}")
    if not rows:
        fail(f"{options.corner}: no port figures")

    compared, (gap, row), skipped, faults = compare(model, rows, options.load, options.tolerance, outline,
                                                    options.pin_cap)
    for fault in faults:
        print(f"  {fault}")
    if skipped:
        print(f"  not compared, timed by a path delay alone: {' '.join(skipped)}")
    where = f"{row['kind']} {row['port']} {row['edge']}" if row else "none"
    inputs = model.input_capacitance()
    largest = max(inputs.values(), default=0.0)
    summary = (f"{compared} figures, largest gap {gap:+.2f} ps ({where}), area {model.area:.3f} um2, "
               f"data inputs up to {largest:.4f} fF")
    if faults:
        fail(f"{options.corner}: {len(faults)} faults (gaps over {options.tolerance:g} ps, missing arcs, area or "
             f"pin capacitance); "
             f"{summary}")
    print(f"PASS {NAME} {options.corner}: {summary}")


if __name__ == "__main__":
    main()

# ------------------------------------------------------------------------------
# liberty_models.py  Zero-delay Verilog cell models from Liberty
# ------------------------------------------------------------------------------

import gzip
import re

GROUP = re.compile(r'^\s*(cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.gating = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted=None):
    """Cells of the Liberty files, by name; only those in wanted if given."""
    cells = {}
    for path in paths:
        with open_text(path) as lines:
            depth = 0
            cell = None
            pin = None
            state = None
            cell_depth = pin_depth = state_depth = -1
            for line in lines:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = None
                        if wanted is None or name in wanted:
                            cell = cells.setdefault(name, Cell(name))
                            cell_depth = depth
                    elif cell is not None and kind == "pin":
                        pin = name
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch"):
                        state = {"kind": kind, "variables": [v.strip() for v in name.split(",")]}
                        cell.state = state
                        state_depth = depth
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.gating = value
                        elif state is not None and depth == state_depth + 1:
                            state[key] = value
                        elif pin is not None and depth == pin_depth + 1:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if state is not None and depth <= state_depth:
                    state = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# ==============================================================================
# Boolean functions
# ==============================================================================
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def verilog_expression(text):
    """Liberty function text as a Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    result, index = _or_terms(tokens, 0)
    if index != len(tokens):
        raise LibertyError(f"cannot read function '{text}'")
    return result


def _or_terms(tokens, index):
    term, index = _xor_terms(tokens, index)
    terms = [term]
    while index < len(tokens) and tokens[index] in ("+", "|"):
        term, index = _xor_terms(tokens, index + 1)
        terms.append(term)
    return (terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"), index


def _xor_terms(tokens, index):
    term, index = _and_terms(tokens, index)
    terms = [term]
    while index < len(tokens) and tokens[index] == "^":
        term, index = _and_terms(tokens, index + 1)
        terms.append(term)
    return (terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"), index


def _and_terms(tokens, index):
    term, index = _factor(tokens, index)
    terms = [term]
    while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
        if tokens[index] in ("*", "&"):
            index += 1
        term, index = _factor(tokens, index)
        terms.append(term)
    return (terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"), index


def _factor(tokens, index):
    if index >= len(tokens):
        raise LibertyError("function ends early")
    token = tokens[index]
    if token == "!":
        term, index = _factor(tokens, index + 1)
        term = f"~{term}"
    elif token == "(":
        term, index = _or_terms(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ")":
            raise LibertyError("unbalanced parentheses in function")
        index += 1
    elif token in ("0", "1"):
        term, index = f"1'b{token}", index + 1
    elif re.match(r"[A-Za-z_]", token):
        term, index = token, index + 1
    else:
        raise LibertyError(f"unexpected '{token}' in function")
    while index < len(tokens) and tokens[index] == "'":
        term, index = f"~{term}", index + 1
    return term, index


# ==============================================================================
# Models
# ==============================================================================
def model(cell):
    """Verilog module of one cell, without delays."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    ports = ", ".join(outputs + inputs)
    lines = [f"module {cell.name} ({ports});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.gating:
        # Latch-based clock gate: the enables are caught while the clock is low
        clock = next(iter(cell.clock_pins), None)
        enables = [pin for pin in inputs if pin != clock]
        if not cell.gating.startswith("latch_posedge") or clock is None or len(outputs) != 1:
            raise LibertyError(f"{cell.name}: clock gate of kind {cell.gating} is not modelled")
        lines += ["  reg IQ;",
                  f"  always @(*) if (!{clock}) IQ = {' | '.join(enables)};",
                  f"  assign {outputs[0]} = {clock} & IQ;"]
    elif cell.state:
        state = cell.state
        variable, complement = state["variables"]
        lines += [f"  reg {variable};", f"  wire {complement} = ~{variable};"]
        if state["kind"] == "ff":
            lines += _flop(cell, state, variable)
        else:
            enable = verilog_expression(state["enable"])
            data = verilog_expression(state["data_in"])
            lines.append(f"  always @(*) if ({enable}) {variable} = {data};")

    for pin in outputs:
        if pin not in cell.functions:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        if cell.gating:
            continue
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def _flop(cell, state, variable):
    lines = [f"  wire clocked_on = {verilog_expression(state['clocked_on'])};"]
    events = ["posedge clocked_on"]
    clear = state.get("clear")
    preset = state.get("preset")
    if clear:
        lines.append(f"  wire clear = {verilog_expression(clear)};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {verilog_expression(preset)};")
        events.append("posedge preset")
    both = {"L": "1'b0", "H": "1'b1", "N": variable, "T": f"~{variable}", "X": "1'bx"}
    lines.append(f"  always @({' or '.join(events)})")
    branches = []
    if clear and preset:
        value = both.get(state.get("clear_preset_var1", "X"), "1'bx")
        branches.append(f"if (clear && preset) {variable} <= {value};")
    if clear:
        branches.append(f"if (clear) {variable} <= 1'b0;")
    if preset:
        branches.append(f"if (preset) {variable} <= 1'b1;")
    branches.append(f"{variable} <= {verilog_expression(state['next_state'])};")
    lines.append("    " + "\n    else ".join(branches))
    return lines


def write_models(cells, out):
    for name in sorted(cells):
        out.write(model(cells[name]))
        out.write("\n")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py  Gate patch from the changed design's netlist
# ----------------------------------------------------------------------------
"""Derives the gate patch of a functional change and lists its gates.

derive: the changed design's netlist keeps every module of the change as a
module of its own. Those modules' gates, and the fan-in of each register that
the base lacks, make the patch, written as plain logic for a synthesis onto
the spare cells. Its inputs and outputs are named by the base's pins.

gates: the patch as synthesized onto the spare cells, one line a gate, for
the layout script.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class PatchError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;:.=#]|\S")
    return pattern.findall(text)


def bits(name, module):
    if name in module.buses:
        high, low = module.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expression(items, module):
    """Bits of a connection: a net, a bit, a part select, a constant or a concatenation."""
    result = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if re.match(r"\d+'", item):
            width, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            result += [f"1'b{(number >> shift) & 1}" for shift in reversed(range(int(width)))]
            index += 1
            continue
        name = item[1:] if item.startswith("\\") else item
        if index + 1 < len(items) and items[index + 1] == "[":
            close = items.index("]", index)
            select = items[index + 2:close]
            if ":" in select:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                result.append(f"{name}[{select[0]}]")
            index = close + 1
            continue
        result += bits(name, module)
        index += 1
    return result


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        modules[module.name] = module
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            word = words[position]
            end = words.index(";", position)
            statement = words[position:end]
            position = end + 1
            if word in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                else:
                    high = low = None
                for name in rest:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if high is not None:
                        module.buses[name] = (high, low)
                    if word != "wire":
                        module.ports.append(name)
                        module.directions[name] = word
            elif word == "assign":
                split = statement.index("=")
                left = expression(statement[1:split], module)
                right = expression(statement[split + 1:], module)
                module.assigns += list(zip(left, right))
            else:
                cell = word
                name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
                pins = {}
                index = statement.index("(", 2) + 1
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        scan = start
                        while True:
                            if statement[scan] == "(":
                                depth += 1
                            elif statement[scan] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            scan += 1
                        pins[pin] = expression(statement[start:scan], module)
                        index = scan + 1
                    else:
                        index += 1
                module.instances.append((cell, name, pins))
    return modules


# ============================================================================
# Cell functions
# ============================================================================

def read_functions(library_dir):
    """Output pin functions and input pins of every cell in the slow libraries."""
    functions = {}
    inputs = {}
    for path in sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_nldm_2*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\((\S+)\)", line)
                if match:
                    cell = match.group(1).strip('"')
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                match = re.match(r"\s*pin\s*\((\S+)\)", line)
                if match:
                    pin = match.group(1).strip('"')
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                match = re.match(r"\s*direction\s*:\s*input", line)
                if match and cell and pin and pin not in inputs[cell]:
                    inputs[cell].append(pin)
    return functions, inputs


def verilog_function(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: pins.get(match.group(1), match.group(1)), text)


# ============================================================================
# Signatures
# ============================================================================

class Signatures:
    """Values of nets under random words on the registers, ports and macro
    outputs, so that nets of two netlists with the same leaves compare. The
    words of a leaf follow from its name alone. Equal words are a strong
    hint, not a proof; the ECO's equivalence check proves what is used."""

    WIDTH = 4096

    def __init__(self, module, functions, forced=None, width=WIDTH):
        self.module = module
        self.functions = functions
        self.drivers = drivers_of(module)
        self.pins = {name: (cell, pins) for cell, name, pins in module.instances}
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.forced = forced or {}
        self.compiled = {}

    @classmethod
    def exhaustive(cls, module, functions):
        """Every value of a small module's inputs, one bit of the word each."""
        inputs = [bit for port in module.ports if module.directions[port] == "input" for bit in bits(port, module)]
        if len(inputs) > 16:
            raise PatchError(f"module {module.name} has {len(inputs)} input bits, too many to enumerate")
        width = 1 << len(inputs)
        forced = {}
        for position, bit in enumerate(inputs):
            word = 0
            for index in range(width):
                if (index >> position) & 1:
                    word |= 1 << index
            forced[f"port.{bit}"] = word
        return cls(module, functions, forced, width)

    def leaf(self, key):
        if key in self.forced:
            return self.forced[key]
        return random.Random(key).getrandbits(self.width)

    @staticmethod
    def leaf_key(cell, name, pin):
        return f"{name}.{pin}"

    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                self.compiled[key] = None
            elif function.strip() in ("0", "1"):
                constant = -1 if function.strip() == "1" else 0
                self.compiled[key] = (lambda values, constant=constant: constant, [])
            else:
                names = sorted(set(re.findall(r"\b[A-Z][A-Z0-9]*\b", function)))
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                code = compile(text, f"{cell}.{pin}", "eval")
                self.compiled[key] = (lambda values, code=code: eval(code, {}, values), names)
        return self.compiled[key]

    def is_leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return True
        cell, name, pin = driver
        if cell == "assign":
            return False
        return REGISTER.match(cell) is not None or self.evaluator(cell, pin) is None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.leaf(f"port.{current}")
                stack.pop()
                continue
            cell, name, pin = driver
            if cell == "assign":
                if name in self.values:
                    self.values[current] = self.values[name]
                    stack.pop()
                else:
                    stack.append(name)
                continue
            compiled = None if REGISTER.match(cell) else self.evaluator(cell, pin)
            if compiled is None:
                self.values[current] = self.leaf(self.leaf_key(cell, name, pin))
                stack.pop()
                continue
            function, inputs = compiled
            instance_pins = self.pins[name][1]
            missing = [instance_pins[input_pin][0] for input_pin in inputs
                       if instance_pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.values[instance_pins[input_pin][0]] for input_pin in inputs}
            self.values[current] = function(values) & self.mask
            stack.pop()
        return self.values[net]


class BaseNets:
    """Nets of the base netlist by signature, each with the gate output that
    drives it. A net behind a buffer or an inverter pair is found by the
    layout from its driver, so the first net of a value is kept. Nets that
    depend on a changed leaf (a register whose loads the patch takes over)
    carry the new value in the changed layout and are left out. The netlist
    must be the routed layout's own: repair keeps a gate's name where it
    moves an inversion across it, so a synthesized netlist can give a gate
    the opposite polarity."""

    def __init__(self, module, functions, changed=()):
        self.signatures = Signatures(module, functions)
        moved = {key: random.Random("moved " + key).getrandbits(Signatures.WIDTH) for key in changed}
        self.mask = self.signatures.mask
        shifted = Signatures(module, functions, moved)
        self.by_value = {}
        for cell, name, pins in module.instances:
            if REGISTER.match(cell):
                continue
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS or self.signatures.evaluator(cell, pin) is None:
                    continue
                value = self.signatures.value(nets[0])
                if value in (0, self.mask) or (moved and shifted.value(nets[0]) != value):
                    continue
                function = self.signatures.functions[cell][pin].strip("() ")
                rank = 1 if function in ("A", "!A") else 0
                entry = (rank, name, pin, nets[0])
                if value not in self.by_value or entry < self.by_value[value]:
                    self.by_value[value] = entry

    def find(self, value):
        """The base gate output that carries a value, and whether it carries
        its complement, or None. A repeater's output is taken only where no
        logic gate carries the value or its complement, because the layout
        can tap a gate's value anywhere along its repeater tree but a
        repeater's only where that repeater stands."""
        exact = self.by_value.get(value)
        complement = self.by_value.get(~value & self.mask)
        if exact is not None and (exact[0] == 0 or complement is None or complement[0] != 0):
            return exact, False
        if complement is not None:
            return complement, True
        return None


# ============================================================================
# Derivation
# ============================================================================

def drivers_of(module):
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (cell, name, pin)
    for left, right in module.assigns:
        drivers[left] = ("assign", right, None)
    return drivers


def loads_of(module, skipped=()):
    loads = {}
    for cell, name, pins in module.instances:
        if cell in skipped:
            continue
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads.setdefault(net, []).append((cell, name, pin))
    return loads


class Patch:
    def __init__(self, functions):
        self.functions = functions
        self.inputs = {}
        self.outputs = {}
        self.lines = []
        self.count = 0

    def input(self, reference):
        if reference not in self.inputs:
            self.inputs[reference] = f"in_{len(self.inputs)}"
        return self.inputs[reference]

    def output(self, reference, signal):
        port = f"out_{len(self.outputs)}"
        self.outputs[reference] = port
        self.lines.append(f"  assign {port} = {signal};")

    def signal(self, name, expression):
        self.lines.append(f"  assign {name} = {expression};")
        return name

    def gate(self, cell, pins, net_of):
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if len(outputs) != 1 or outputs[0] not in self.functions.get(cell, {}):
            raise PatchError(f"no single function for cell {cell}")
        names = {pin: net_of(nets[0]) for pin, nets in pins.items() if pin not in OUTPUT_PINS}
        target = net_of(pins[outputs[0]][0])
        self.lines.append(f"  assign {target} = {verilog_function(self.functions[cell][outputs[0]], names)};")
        self.count += 1

    def text(self):
        ports = list(self.inputs.values()) + list(self.outputs.values())
        body = [f"module aaf_eco_patch ({', '.join(ports)});"]
        body += [f"  input {port};" for port in self.inputs.values()]
        body += [f"  output {port};" for port in self.outputs.values()]
        wires = sorted({line.split()[1] for line in self.lines} - set(ports))
        body += [f"  wire {wire};" for wire in wires]
        body += self.lines
        body.append("endmodule")
        return "\n".join(body) + "\n"


def derive(arguments):
    copy = read_netlist(arguments.netlist)
    base = read_netlist(arguments.base)
    top = copy[arguments.top]
    base_top = base[arguments.top]
    functions, _ = read_functions(arguments.library_dir)

    base_registers = {name for cell, name, pins in base_top.instances if REGISTER.match(cell)}
    copy_registers = {name: (cell, pins) for cell, name, pins in top.instances if REGISTER.match(cell)}
    kept = set(arguments.module)
    new_registers = sorted(set(copy_registers) - base_registers)
    gone = sorted(base_registers - set(copy_registers))
    if gone:
        raise PatchError(f"registers of the base missing from the changed design: {gone[:5]}")
    if len(new_registers) > arguments.spare_flops:
        raise PatchError(f"{len(new_registers)} new registers for {arguments.spare_flops} spare flops")

    drivers = drivers_of(top)
    loads = loads_of(top, set(copy))
    patch = Patch(functions)
    internal = {}
    copy_values = Signatures(top, functions)
    base_nets = None
    read = []

    def namer(cache, prefix):
        def net_of(net):
            if net not in cache:
                cache[net] = f"{prefix}n_{len(cache)}"
            return cache[net]
        return net_of

    # A net of the changed design as a net of the base, or as patch logic.
    # A gate's output that the base already computes is read from the base.
    def source(net, depth=0, cache=internal, prefix=""):
        if net in cache:
            return cache[net]
        if net in ("1'b0", "1'b1"):
            return net
        if depth > arguments.depth:
            raise PatchError(f"fan-in of {net} runs deeper than {arguments.depth} gates")
        if net in top.directions and top.directions[net] == "input":
            cache[net] = patch.input(("port", net))
            return cache[net]
        driver = drivers.get(net)
        if driver is None:
            raise PatchError(f"net {net} has no driver")
        cell, name, pin = driver
        if cell == "assign":
            cache[net] = source(name, depth + 1, cache, prefix)
            return cache[net]
        if cell in kept_modules:
            raise PatchError(f"net {net} comes from the kept module instance {name}")
        if REGISTER.match(cell):
            if name in new_registers:
                cache[net] = patch.input(("new", name, pin))
            else:
                cache[net] = patch.input(("pin", name, pin))
            return cache[net]
        if cell.startswith("ICG") or cell.startswith("fakeram"):
            cache[net] = patch.input(("pin", name, pin))
            return cache[net]
        if base_nets is not None:
            found = base_nets.find(copy_values.value(net))
            if found is not None:
                (_, base_name, base_pin, base_net), inverted = found
                port = patch.input(("pin", base_name, base_pin))
                cache[net] = f"(~{port})" if inverted else port
                read.append((net, base_name, base_pin, base_net, inverted))
                return cache[net]
        instance_pins = next(pins for c, n, pins in top.instances if n == name)
        if functions.get(cell, {}).get(pin) == "A":
            cache[net] = source(instance_pins["A"][0], depth + 1, cache, prefix)
            return cache[net]
        for other, nets in instance_pins.items():
            if other not in OUTPUT_PINS:
                source(nets[0], depth + 1, cache, prefix)
        patch.gate(cell, instance_pins, namer(cache, prefix))
        return cache[net]

    # Register whose output a net carries, through buffers and inverters,
    # and whether the net is that register's QN value
    def register_behind(net):
        inverted = True
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] == "assign":
                raise PatchError(f"net {net} is not a register output")
            cell, name, pin = driver
            if REGISTER.match(cell):
                if pin != "QN":
                    raise PatchError(f"{name}: output {pin}, not QN")
                return name, inverted
            function = functions.get(cell, {}).get(pin)
            instance_pins = next(pins for c, n, pins in top.instances if n == name)
            if function == "A":
                net = instance_pins["A"][0]
            elif function in ("!A", "(!A)"):
                inverted = not inverted
                net = instance_pins["A"][0]
            else:
                raise PatchError(f"net {net} comes from {cell}, not a register")

    # Kept modules of the change
    kept_modules = {}
    for cell, name, pins in top.instances:
        if cell in copy and any(cell == wanted or cell.startswith(wanted + "_") for wanted in kept):
            kept_modules[cell] = copy[cell]
    instances = [(cell, name, pins) for cell, name, pins in top.instances if cell in kept_modules]
    if not instances:
        raise PatchError(f"no instance of {sorted(kept)} in {arguments.netlist}")

    # Registers whose loads an output takes over, where the output differs
    # from its input. The base's nets behind them are not read.
    changed = set()
    for cell, name, pins in instances:
        module = copy[cell]
        module_values = Signatures.exhaustive(module, functions)
        for key, value_port in arguments.after.items():
            for index_bit in bits(value_port, module):
                index = index_bit[len(value_port):]
                before = pins[key][bits(key, module).index(key + index)]
                if module_values.value(index_bit) != module_values.value(key + index):
                    register, _ = register_behind(before)
                    changed.add(Signatures.leaf_key("", register, "QN"))
    if arguments.read_base:
        if not arguments.layout_netlist:
            raise PatchError("--read-base needs the routed layout's netlist (--layout-netlist)")
        layout = read_netlist(arguments.layout_netlist)
        if arguments.top not in layout:
            raise PatchError(f"no module {arguments.top} in {arguments.layout_netlist}")
        base_nets = BaseNets(layout[arguments.top], functions, changed)
        for key in sorted(changed):
            print(f"  reads no net behind {key}, whose loads the patch takes over")

    instances_done = []
    for cell, name, pins in instances:
        instances_done.append(name)
        module = copy[cell]
        inner_drivers = drivers_of(module)
        inner_net = {}

        # Inputs: a value of the base, or what a bit of an output carried in
        # the base where the rule says so
        for port in module.ports:
            if module.directions[port] != "input":
                continue
            for bit, net in zip(bits(port, module), pins.get(port, [])):
                rule = arguments.before.get(port)
                if rule is None:
                    inner_net[bit] = source(net)
                    continue
                index = bit[len(port):]
                outer = pins[rule][bits(rule, module).index(rule + index)]
                targets = [load for load in loads.get(outer, []) if REGISTER.match(load[0])]
                if len(targets) != 1 or targets[0][2] != "D":
                    raise PatchError(f"{name}.{bit}: its output bit drives {targets}, not one register D pin")
                inner_net[bit] = patch.input(("pin", targets[0][1], "D"))

        def inner_name(wire, prefix=f"m{len(instances_done)}_"):
            if wire not in inner_net:
                inner_net[wire] = f"{prefix}{len(inner_net)}"
            return inner_net[wire]

        def inner(net):
            if net in inner_net:
                return inner_net[net]
            if net in ("1'b0", "1'b1"):
                return net
            driver = inner_drivers.get(net)
            if driver is None:
                raise PatchError(f"{name}: net {net} has no driver")
            gate_cell, gate_name, gate_pin = driver
            if gate_cell == "assign":
                inner_net[net] = inner(gate_name)
                return inner_net[net]
            gate_pins = next(p for c, n, p in module.instances if n == gate_name)
            if functions.get(gate_cell, {}).get(gate_pin) == "A":
                inner_net[net] = inner(gate_pins["A"][0])
                return inner_net[net]
            for other, nets in gate_pins.items():
                if other not in OUTPUT_PINS:
                    inner(nets[0])
            patch.gate(gate_cell, gate_pins, inner_name)
            return inner_net[net]

        # Outputs: a bit that only passes its input through leaves the base
        # as it is
        after_input = {value_port: key for key, value_port in arguments.after.items()}
        for port in module.ports:
            if module.directions[port] != "output":
                continue
            for bit, net in zip(bits(port, module), pins.get(port, [])):
                value = inner(bit)
                if port in after_input:
                    index = bit[len(port):]
                    source_bit = after_input[port] + index
                    if value == inner_net.get(source_bit):
                        continue
                    outer = pins[after_input[port]][bits(after_input[port], module).index(source_bit)]
                    register, inverted = register_behind(outer)
                    patch.output(("loads", register, "QN"), value if inverted else f"~({value})")
                    continue
                rule_port = next((key for key, value_port in arguments.before.items() if value_port == port), None)
                if rule_port is not None:
                    index = bit[len(port):]
                    if value == inner_net.get(rule_port + index):
                        continue
                for load_cell, load_name, load_pin in loads.get(net, []):
                    if REGISTER.match(load_cell) and load_name in new_registers:
                        raise PatchError(f"{name}.{bit} drives a new register")
                    patch.output(("pin", load_name, load_pin), value)

    # New registers: a spare flop is clocked without a gate, so the register
    # loads its value where the clock gate's enable is high and its input
    # differs from holding. The load condition and the value are each built
    # from the base's nets, with the register's own output fixed at 0 and at
    # 1, and only the multiplexer reads the register.
    for register in new_registers:
        cell, pins = copy_registers[register]
        if "QN" not in pins:
            raise PatchError(f"{register}: no QN output")
        data = pins["D"][0]
        output = pins["QN"][0]
        clock = drivers.get(pins["CLK"][0])
        if clock and clock[0].startswith("ICG"):
            enable = patch.input(("pin", clock[1], "ENA"))
        elif pins["CLK"][0] in top.directions:
            enable = "1'b1"
        else:
            raise PatchError(f"{register}: clock from {clock}, neither a port nor a clock gate")

        key = Signatures.leaf_key(cell, register, "QN")
        ones = (1 << Signatures.WIDTH) - 1
        low = Signatures(top, functions, {key: ones}).value(data)
        high = Signatures(top, functions, {key: 0}).value(data)
        if low & ~high:
            raise PatchError(f"{register}: its input inverts its output, so it is no load-or-hold register")

        cofactors = []
        for held_value, prefix in (("1'b1", "low_"), ("1'b0", "high_")):
            cache = {output: held_value}
            cofactors.append(source(data, cache=cache, prefix=prefix))
        when_low, when_high = cofactors
        held = patch.input(("new", register, "QN"))
        load = patch.signal(f"load_{len(patch.outputs)}", f"({enable}) & (({when_low}) | ~({when_high}))")
        value = patch.signal(f"value_{len(patch.outputs)}", when_low)
        patch.output(("new", register, "D"), f"(({load}) ? ({value}) : ~({held}))")

    os.makedirs(os.path.dirname(arguments.patch) or ".", exist_ok=True)
    with open(arguments.patch, "w") as handle:
        handle.write(f"// generated by scripts/eco_patch.py from {arguments.netlist}\n")
        handle.write(patch.text())
    with open(arguments.ports, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {arguments.netlist}\n")
        for reference, port in patch.inputs.items():
            handle.write(f"input  {port:8s} {' '.join(reference)}\n")
        for reference, port in patch.outputs.items():
            handle.write(f"output {port:8s} {' '.join(reference)}\n")
        for register in new_registers:
            handle.write(f"register {register} {copy_registers[register][0]}\n")
    print(f"patch: {patch.count} gates of the changed design, {len(patch.inputs)} inputs, "
          f"{len(patch.outputs)} outputs, {len(new_registers)} new registers")
    for net, base_name, base_pin, base_net, inverted in sorted(set(read)):
        print(f"  reads {base_name}.{base_pin} ({base_net}){' inverted' if inverted else ''} for {net}")
    for register in new_registers:
        print(f"  new register {register}")
    for reference in patch.outputs:
        print(f"  drives {' '.join(reference)}")


# ============================================================================
# Gates onto spares
# ============================================================================

def gates(arguments):
    mapped = read_netlist(arguments.mapped)
    module = mapped["aaf_eco_patch"]
    allowed = set(arguments.cells)
    lines = [f"# generated by scripts/eco_patch.py from {arguments.mapped}"]
    count = {}
    for cell, name, pins in module.instances:
        if cell not in allowed:
            raise PatchError(f"gate {name} is a {cell}, which no spare offers")
        count[cell] = count.get(cell, 0) + 1
        connections = " ".join(f"{pin}={nets[0]}" for pin, nets in sorted(pins.items()))
        lines.append(f"gate {cell} {connections}")
    for left, right in module.assigns:
        lines.append(f"wire {left} {right}")
    with open(arguments.gates, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare gates {sum(count.values())}: " + ", ".join(f"{cell} {number}" for cell, number in sorted(count.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("derive")
    first.add_argument("netlist", help="netlist of the changed design")
    first.add_argument("base", help="netlist of the base design")
    first.add_argument("--top", default="aaf")
    first.add_argument("--module", action="append", required=True, help="module of the change, kept whole")
    first.add_argument("--before", action="append", default=[], metavar="INPUT=OUTPUT",
                       help="an input that stands for what the output's register took in the base")
    first.add_argument("--after", action="append", default=[], metavar="INPUT=OUTPUT",
                       help="an output that takes the place of its input's register at that register's loads")
    first.add_argument("--library-dir", required=True)
    first.add_argument("--spare-flops", type=int, default=1)
    first.add_argument("--depth", type=int, default=12)
    first.add_argument("--read-base", action="store_true",
                       help="read a value of the fan-in from the base's net that carries it")
    first.add_argument("--layout-netlist", help="netlist of the routed base, whose gate outputs are read")
    first.add_argument("--patch", required=True)
    first.add_argument("--ports", required=True)
    second = commands.add_parser("gates")
    second.add_argument("mapped")
    second.add_argument("--cells", nargs="+", required=True)
    second.add_argument("--gates", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "derive":
            arguments.before = dict(rule.split("=") for rule in arguments.before)
            arguments.after = dict(rule.split("=") for rule in arguments.after)
            derive(arguments)
        else:
            gates(arguments)
    except (PatchError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL eco_patch {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

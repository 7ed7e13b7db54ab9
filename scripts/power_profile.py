#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_profile.py  Sign-off power by memory, unit and cell class
# ------------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

NAME = "power_profile"
HERE = os.path.dirname(os.path.abspath(__file__))

# Classes, in the order the rules are tried
#   memories       fakeram7_* cells
#   fillers, taps  TAPCELL, FILLER and DECAP cells
#   spares         spare_NNN_* instances, their flops and tie cells included
#   clock tree     the power session's clock group (buffers, inverters, gates)
#   registers      the power session's register group
#   hold cells     hold* instances and HB* cells
#   repeaters      buffers and inverters named by repair, fanout trees and
#                  scan, and the port buffers
#   combinational  synthesized _NNNN_ cells, remapped logic, placed inverters
#                  and tie cells
MEMORY = re.compile(r"^fakeram7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_\d{3}_")
HOLD_INSTANCE = re.compile(r"^hold\d+$")
HOLD_CELL = re.compile(r"^HB\d")
REPEATER = re.compile(r"^(load_slew|rebuffer|write_(leaf|trunk|branch)_?|input|output|scan_en_|split"
                      r"|scan_out_buffer_)\d+$")
PORT_BUFFER = re.compile(r"^boundary_\w+$")
SYNTHESIZED = re.compile(r"^_\d+_$")
# The placer's remapped gates and the inverters that restore an inversion
# it had taken into a repeater tree carry logic, so they count as such
REMAPPED = re.compile(r"^(remap\d+|placed_inverter_\d+)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")

# Clock tree parts
CLOCK_BUFFER = re.compile(r"^BUF")
CLOCK_INVERTER = re.compile(r"^(CKINV|INV)")
CLOCK_GATE = re.compile(r"^ICG")
# Cells a clock passes on its way to a register
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")

THRESHOLD = re.compile(r"_(L|R|SL)$")
THRESHOLD_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

MEMORY_KINDS = {
    "fakeram7_256x256": "line store",
    "fakeram7_64x28": "kernel",
    "fakeram7_256x32": "map rows",
}
CHIP_ENABLE = "ce_in"
GATE_ENABLE = "ENA"

# Clock transitions in the tree stay under 40 ps, over which the clock pin
# energy of the kit's flops moves by a few percent
CLOCK_SLEW_PS = 20.0

# A unit that holds more than this share of the registers is shown by its
# second level
SPLIT_SHARE = 0.4
TOP = "top level"
OUTPUT_PORTS = "output ports"
UNREACHED = "no register reached"

CLASS_ORDER = ["memories", "clock tree", "registers", "combinational", "hold cells",
               "repeaters", "spares", "fillers and taps"]


class ProfileError(Exception):
    pass


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def need_file(path):
    if not os.path.isfile(path):
        raise ProfileError(f"missing file {path}")
    return path


# ==============================================================================
# Power session
# ==============================================================================
def read_instances(path):
    """Instance, cell and internal, switching, leakage and total power in W."""
    rows = []
    with open(need_file(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ProfileError(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], float(fields[2]), float(fields[3]),
                             float(fields[4]), float(fields[5])))
            except ValueError:
                raise ProfileError(f"{path}:{number}: unparsed line") from None
    if not rows:
        raise ProfileError(f"{path}: no instances")
    return rows


def read_groups(path):
    """Clock and register groups, and the clock periods in s."""
    clock = set()
    sequential = set()
    periods = {}
    finished = False
    with open(need_file(path)) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields or fields[0].startswith(("#", "[")):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
                (clock if fields[1] == "clock" else sequential).add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                periods[fields[1]] = float(fields[2])
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise ProfileError(f"{path}:{number}: unparsed line")
    if not finished:
        raise ProfileError(f"{path}: the session did not finish")
    if not clock or not sequential:
        raise ProfileError(f"{path}: no clock or register group")
    return clock, sequential, periods


def check_power_log(path):
    finished = False
    with open(need_file(path)) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields or fields[0].startswith(("#", "[")):
                continue
            if fields[0] == "PINS" and len(fields) == 2:
                continue
            if fields == ["SCRIPT", "FINISHED"]:
                finished = True
            elif fields[0] in ("Error:", "NO"):
                raise ProfileError(f"{path}:{number}: {line.strip()}")
            else:
                raise ProfileError(f"{path}:{number}: unparsed line")
    if not finished:
        raise ProfileError(f"{path}: the session did not finish")


def liberty_paths(power_dir):
    """The Liberty files that the power session read, and their corner."""
    path = need_file(os.path.join(power_dir, "power.tcl"))
    with open(path) as script:
        match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", script.read(), re.M)
    if not match:
        raise ProfileError(f"{path}: no Liberty list")
    paths = []
    for listed in re.findall(r'"([^"]+)"', match.group(1)):
        paths.append(locate_liberty(listed, power_dir))

    # The standard cell files name the corner, the memory files do not
    corners = {found.group(1) for found in
               (re.search(r"_(TT|SS|FF)[_.]", os.path.basename(path)) for path in paths) if found}
    if len(corners) != 1:
        raise ProfileError(f"{path}: Liberty files of {len(corners)} corners, not one")
    return paths, corners.pop()


def locate_liberty(listed, power_dir):
    """A listed file, or its copy beside the session, or in the flow's kit."""
    candidates = [listed if os.path.isabs(listed) else os.path.join(power_dir, listed),
                  os.path.join(power_dir, os.path.basename(listed))]
    if "/platforms/" in listed and os.environ.get("FLOW_HOME"):
        candidates.append(os.path.join(os.environ["FLOW_HOME"], "platforms",
                                       listed.split("/platforms/", 1)[1]))
    for candidate in candidates:
        if os.path.isfile(candidate):
            return candidate
    raise ProfileError(f"missing file {listed}")


# ==============================================================================
# Workload activity
# ==============================================================================
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    """Toggles per second and duty by pin (instance.pin) or port name."""
    activity = {}
    with open(need_file(path)) as script:
        for number, line in enumerate(script, 1):
            if line.startswith("set "):
                match = ACTIVITY.match(line)
                try:
                    if not match:
                        raise ValueError
                    activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise ProfileError(f"{path}:{number}: unparsed line") from None
            elif line.strip() and not line.startswith(("#", "foreach", " ", "\t", "}")):
                raise ProfileError(f"{path}:{number}: unparsed line")
    if not activity:
        raise ProfileError(f"{path}: no activity")
    return activity


# ==============================================================================
# Liberty
# ==============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pin = None
        # (when, energy per transition in J) for every internal power
        # group of the clock pin
        self.clock_energy = []


def matching_brace(text, start):
    """Index just past the brace that closes the one at start."""
    depth = 0
    position = start
    while True:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise ValueError("unbalanced braces")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
            if depth == 0:
                return position


def library_scales(text, path):
    cap = re.search(r'capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*"?(\w+)"?\s*\)', text)
    volt = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', text)
    time = re.search(r'time_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', text)
    farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    volts = {"v": 1.0, "mv": 1e-3}
    seconds = {"ps": 1e-12, "ns": 1e-9, "us": 1e-6}
    try:
        cap_scale = float(cap.group(1)) * farads[cap.group(2).lower()]
        volt_scale = float(volt.group(1)) * volts[volt.group(2).lower()]
        time_scale = float(time.group(1)) * seconds[time.group(2).lower()]
    except (AttributeError, KeyError):
        raise ProfileError(f"{path}: no capacitance, voltage or time unit") from None
    return cap_scale * volt_scale ** 2, time_scale


def table_value(body, templates, template, slew, path):
    """A power table at one input transition, extrapolated past its ends."""
    found = re.search(r"values\s*\(([^)]*)\)", body)
    if not found:
        raise ProfileError(f"{path}: power table without values")
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(1))]
    if len(values) != 1:
        raise ProfileError(f"{path}: two-dimensional power table on a clock pin")
    values = values[0]
    if len(values) == 1:
        return values[0]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    points = [float(value) for value in index.group(1).split(",")] if index else templates.get(template)
    if not points or len(points) != len(values):
        raise ProfileError(f"{path}: power table without a matching index")
    segment = 0
    while segment < len(points) - 2 and slew > points[segment + 1]:
        segment += 1
    low, high = points[segment], points[segment + 1]
    share = (slew - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def clock_groups(block, templates, energy_scale, slew, path):
    groups = []
    for found in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", block):
        group = block[found.end() - 1:matching_brace(block, found.end() - 1)]
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r'\s*\(\s*"?(\w*)"?\s*\)\s*\{([^{}]*)\}', group)
            if table:
                energy += table_value(table.group(2), templates, table.group(1), slew, path)
        # The power session takes the mean of the rise and fall energy
        groups.append((compile_when(when.group(1)) if when else None, energy / 2 * energy_scale))
    return groups


def read_liberty(paths, wanted, clock_slew):
    """Pin directions and clock pin energy of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if "/*" in text:
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        energy_scale, time_scale = library_scales(text, path)
        slew = clock_slew / time_scale
        templates = {}
        for found in re.finditer(r'power_lut_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}', text):
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', found.group(2))
            if index:
                templates[found.group(1)] = [float(value) for value in index.group(1).split(",")]

        starts = [(found.start(), found.group(1)) for found in
                  re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            block = text[start:end]
            cell = cells[name] = Cell(name)
            for found in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', block):
                try:
                    pin_block = block[found.end() - 1:matching_brace(block, found.end() - 1)]
                except ValueError:
                    raise ProfileError(f"{path}: cell {name} does not close") from None
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_block)
                if direction:
                    cell.directions.setdefault(found.group(2), direction.group(1))
                if re.search(r"\bclock\s*:\s*true\b", pin_block) and cell.clock_pin is None:
                    cell.clock_pin = found.group(2)
                    cell.clock_energy = clock_groups(pin_block, templates, energy_scale, slew, path)
    return cells


# ==============================================================================
# Conditions of Liberty internal power
# ==============================================================================
# A condition becomes the chance that it holds, with every pin independent
# and high for its duty on the workload, as the power session weighs them.
WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_when(text):
    tokens = []
    for found in WHEN_TOKEN.finditer(text):
        if found.group(1):
            tokens.append(("pin", found.group(1)))
        elif found.group(2):
            tokens.append(("constant", float(found.group(2))))
        elif found.group(3).strip():
            tokens.append(("operator", found.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in (("operator", "+"), ("operator", "|")):
            take()
            right = exclusive()
            left = (lambda a, b: lambda duty: a(duty) + b(duty) - a(duty) * b(duty))(left, right)
        return left

    def exclusive():
        left = both()
        while peek() == ("operator", "^"):
            take()
            right = both()
            left = (lambda a, b: lambda duty: a(duty) * (1 - b(duty)) + b(duty) * (1 - a(duty)))(left, right)
        return left

    def both():
        left = negated()
        while peek() in (("operator", "*"), ("operator", "&")) or peek()[0] in ("pin", "constant") \
                or peek() in (("operator", "("), ("operator", "!")):
            if peek()[0] == "operator" and peek()[1] in "*&":
                take()
            right = negated()
            left = (lambda a, b: lambda duty: a(duty) * b(duty))(left, right)
        return left

    def negated():
        if peek() == ("operator", "!"):
            take()
            inner = negated()
            return lambda duty: 1 - inner(duty)
        inner = primary()
        while peek() == ("operator", "'"):
            take()
            inner = (lambda a: lambda duty: 1 - a(duty))(inner)
        return inner

    def primary():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "pin":
            return lambda duty: duty(value)
        if kind == "constant":
            return lambda duty: value
        if (kind, value) == ("operator", "("):
            inner = either()
            if take() != ("operator", ")"):
                raise ProfileError(f"unbalanced condition {text}")
            return inner
        raise ProfileError(f"unparsed condition {text}")

    expression = either()
    if position != len(tokens):
        raise ProfileError(f"unparsed condition {text}")
    return expression


def clock_pin_energy(cell, instance, activity):
    """Energy per clock pin transition of one instance, in J."""
    # A pin without activity counts as high half of the time
    def duty(pin):
        return activity.get(f"{instance}.{pin}", (0.0, 0.5))[1]

    return sum(energy * (when(duty) if when else 1.0) for when, energy in cell.clock_energy)


# ==============================================================================
# Routed DEF
# ==============================================================================
def read_def(path):
    """Cell by instance, direction by port, and pins by net."""
    components = {}
    ports = {}
    nets = {}
    section = None
    port = None
    connections = None
    with open(need_file(path)) as design:
        for line in design:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.lstrip()

            if section == "NETS":
                if stripped.startswith("- "):
                    name, _, stripped = stripped[2:].partition(" ")
                    connections = nets[plain(name)] = []
                elif connections is None:
                    continue
                words = stripped.split()
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        connections.append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    elif word.startswith(("+", ";")) or word == "NEW":
                        connections = None
                        break
                    else:
                        raise ProfileError(f"{path}: unparsed net line: {line.strip()}")
            elif section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[plain(words[1])] = words[2]
            elif section == "PINS":
                words = stripped.split()
                if stripped.startswith("- "):
                    port = plain(words[1])
                    ports[port] = None
                for index, word in enumerate(words[:-1]):
                    if word == "DIRECTION" and port is not None:
                        ports[port] = words[index + 1]
    for needed, found in (("COMPONENTS", components), ("NETS", nets)):
        if not found:
            raise ProfileError(f"{path}: no {needed} section")
    return components, ports, nets


class Netlist:
    """Driver and loads of every net, and the nets of every instance."""

    def __init__(self, components, ports, nets, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.inputs = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = (ports.get(pin) or "").upper()
                    if direction == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                cell_name = components.get(instance)
                if cell_name is None:
                    raise ProfileError(f"net {net} reaches {instance}, which is not a component")
                cell = cells.get(cell_name)
                if cell is None:
                    raise ProfileError(f"no Liberty cell {cell_name} for {instance}")
                direction = cell.directions.get(pin) or cell.directions.get(pin.split("[")[0])
                if direction is None:
                    raise ProfileError(f"no pin {pin} on Liberty cell {cell_name}")
                self.pin_net[(instance, pin)] = net
                if direction == "output":
                    self.set_driver(net, (instance, pin))
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def set_driver(self, net, driver):
        if net in self.driver:
            raise ProfileError(f"net {net} has two drivers")
        self.driver[net] = driver


# ==============================================================================
# Clock sources
# ==============================================================================
def clock_source(netlist, components, instance, pin, known):
    """('gate', instance) or ('port', name) behind a clock pin."""
    net = netlist.pin_net.get((instance, pin))
    path = []
    while True:
        if net is None:
            raise ProfileError(f"clock pin {instance}.{pin} is not connected")
        if net in known:
            source = known[net]
            break
        path.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise ProfileError(f"clock net {net} of {instance} has no driver")
        if driver[0] == "PIN":
            source = ("port", driver[1])
            break
        cell = components[driver[0]]
        if CLOCK_GATE.match(cell):
            source = ("gate", driver[0])
            break
        if not PASS_THROUGH.match(cell) or len(netlist.inputs[driver[0]]) != 1 or len(path) > 200:
            raise ProfileError(f"clock of {instance} reaches {driver[0]} ({cell}), "
                               "neither a clock gate nor a port")
        net = netlist.inputs[driver[0]][0]
    for step in path:
        known[step] = source
    return source


# ==============================================================================
# Units
# ==============================================================================
def fold(part):
    return re.sub(r"\[\d+\]", "", part)


def first_unit(name):
    parts = name.split(".")
    return fold(parts[0]) if len(parts) > 1 else TOP


def second_unit(name):
    parts = name.split(".")
    return f"{fold(parts[0])}.{fold(parts[1])}" if len(parts) > 2 else first_unit(name)


def combinational_units(netlist, endpoints, unit_of, movable):
    """The unit of the nearest registers that each cell's outputs reach.

    Cells are visited backwards from the registers, memories and clock gate
    enables, one cell level at a time, so every cell is reached first from
    its nearest loads, and takes the unit most of those belong to.
    """
    units = {}
    votes = defaultdict(Counter)
    for net, loads in netlist.loads.items():
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN" or driver[0] not in movable:
            continue
        for instance, _ in loads:
            if instance == "PIN":
                votes[driver[0]][OUTPUT_PORTS] += 1
            elif instance in endpoints:
                votes[driver[0]][unit_of(instance)] += 1

    while votes:
        for instance, counted in votes.items():
            units[instance] = min(counted.items(), key=lambda item: (-item[1], item[0]))[0]
        level = votes
        votes = defaultdict(Counter)
        for instance in level:
            for net in netlist.inputs[instance]:
                driver = netlist.driver.get(net)
                if driver and driver[0] != "PIN" and driver[0] in movable and driver[0] not in units:
                    votes[driver[0]][units[instance]] += 1
    return units


# ==============================================================================
# Tables
# ==============================================================================
def milliwatts(watts):
    text = f"{watts * 1e3:.2f}"
    return "0.00" if text == "-0.00" else text


def count(number):
    return f"{number:,}"


def table(headers, rows):
    columns = list(zip(*([headers] + rows)))
    widths = [max(len(text) for text in column) for column in columns]
    numeric = [all(re.match(r"^[-+\d.,%]+$", row[index]) for row in rows if row[index])
               for index in range(len(headers))]

    def line(cells):
        return "  ".join(cell.rjust(width) if numeric[index] and index else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def paragraph(text):
    return textwrap.fill(text, 92, break_on_hyphens=False)


# ==============================================================================
# Profile
# ==============================================================================
def classify(instance, cell, clock, sequential):
    if MEMORY.match(cell):
        return "memories"
    if PHYSICAL.match(cell):
        return "fillers and taps"
    if SPARE.match(instance):
        return "spares"
    if instance in clock:
        return "clock tree"
    if instance in sequential:
        return "registers"
    if HOLD_INSTANCE.match(instance) or HOLD_CELL.match(cell):
        return "hold cells"
    if REPEATER.match(instance) or PORT_BUFFER.match(instance):
        return "repeaters"
    if SYNTHESIZED.match(instance) or REMAPPED.match(instance) or TIE_CELL.match(cell):
        return "combinational"
    raise ProfileError(f"no class for {instance} ({cell})")


def groups_total(power_dir, limits):
    """The total of power_groups.py on the same inputs, in mW."""
    result = subprocess.run([sys.executable, os.path.join(HERE, "power_groups.py"), power_dir,
                             "--limits", limits], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "PASS power_groups" not in lines:
        raise ProfileError(f"power_groups.py failed: {(lines or [result.stderr.strip()])[-1]}")
    for line in lines:
        if line.startswith("total "):
            return float(line.split()[-1])
    raise ProfileError("power_groups.py printed no total")


def profile(args):
    power_dir = os.path.join(args.run, "power")
    rows = read_instances(os.path.join(power_dir, "instances.tsv"))
    clock, sequential, periods = read_groups(os.path.join(power_dir, "clocks.log"))
    check_power_log(os.path.join(power_dir, "power.log"))
    paths, corner = liberty_paths(power_dir)
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    with open(need_file(args.limits), "rb") as limits:
        try:
            fixed_mw = tomllib.load(limits)["power"]["macro_mw"]
        except (KeyError, tomllib.TOMLDecodeError):
            raise ProfileError(f"{args.limits}: no [power] macro_mw") from None
    components, ports, nets = read_def(args.def_path)

    for instance, cell, *_ in rows:
        if components.get(instance) != cell:
            raise ProfileError(f"{instance} ({cell}) is not in the DEF as such; DEF of another run?")
    if len(components) != len(rows):
        raise ProfileError(f"the DEF holds {len(components):,} instances, the power table {len(rows):,}")
    cells = read_liberty(paths, set(components.values()), args.clock_slew * 1e-12)
    netlist = Netlist(components, ports, nets, cells)

    # Classes
    classes = {}
    for instance, cell, *_ in rows:
        classes[instance] = classify(instance, cell, clock, sequential)
    registers = [instance for instance, kind in classes.items() if kind == "registers"]
    if not registers:
        raise ProfileError("no registers")

    # Units
    register_units = Counter(first_unit(instance) for instance in registers)
    split = {unit for unit, number in register_units.items() if number > SPLIT_SHARE * len(registers)}

    def unit_of(instance):
        unit = first_unit(instance)
        return second_unit(instance) if unit in split else unit

    endpoints = {instance for instance, kind in classes.items()
                 if kind in ("registers", "memories", "clock tree")}
    movable = {instance for instance, kind in classes.items()
               if kind in ("combinational", "hold cells", "repeaters")}
    units = combinational_units(netlist, endpoints, unit_of, movable)

    # Figures by class and part
    known_sources = {}
    total = 0.0
    fixed_total = 0.0
    by_class = defaultdict(lambda: [0, 0.0])
    memory = defaultdict(lambda: {"cells": 0, "fixed": 0.0, "clock": 0.0, "data": 0.0, "leakage": 0.0,
                                  "enable": [], "gates": []})
    clock_tree = defaultdict(lambda: [0, 0.0])
    register_rows = defaultdict(lambda: {"gated": 0, "ungated": 0, "clock_gated": 0.0,
                                         "clock_ungated": 0.0, "data": 0.0})
    logic_rows = defaultdict(lambda: [0, 0.0])
    leakage = defaultdict(lambda: [0, 0.0])
    leakage_all = 0.0
    over_estimates = 0

    for instance, cell, internal, switching, leak, watts in rows:
        kind = classes[instance]
        total += watts
        leakage_all += leak
        by_class[kind][0] += 1
        by_class[kind][1] += watts

        if kind == "memories":
            if cell not in fixed_mw:
                raise ProfileError(f"{args.limits}: no macro_mw for {cell}")
            fixed = fixed_mw[cell] * 1e-3
            fixed_total += fixed
            by_class[kind][1] += fixed
            pin_watts = clock_pin_watts(cells, cell, instance, activity)
            source = clock_source(netlist, components, instance, cells[cell].clock_pin, known_sources)
            enable = activity.get(f"{instance}.{CHIP_ENABLE}")
            if enable is None:
                raise ProfileError(f"no activity for {instance}.{CHIP_ENABLE}")
            row = memory[cell]
            row["cells"] += 1
            row["fixed"] += fixed
            row["clock"] += pin_watts
            row["data"] += watts - leak - pin_watts
            row["leakage"] += leak
            row["enable"].append(enable[1])
            if source[0] == "gate":
                row["gates"].append(gate_duty(source[1], activity))
        elif kind == "clock tree":
            part = ("buffers" if CLOCK_BUFFER.match(cell) else "inverters" if CLOCK_INVERTER.match(cell)
                    else "clock gates" if CLOCK_GATE.match(cell) else None)
            if part is None:
                raise ProfileError(f"no clock tree part for {instance} ({cell})")
            clock_tree[part][0] += 1
            clock_tree[part][1] += watts
        elif kind == "registers":
            pin_watts = clock_pin_watts(cells, cell, instance, activity)
            source = clock_source(netlist, components, instance, cells[cell].clock_pin, known_sources)
            row = register_rows[unit_of(instance)]
            side = "gated" if source[0] == "gate" else "ungated"
            row[side] += 1
            row[f"clock_{side}"] += pin_watts
            row["data"] += watts - pin_watts
            over_estimates += pin_watts > internal * 1.001
        elif kind == "combinational":
            unit = units.get(instance, UNREACHED)
            logic_rows[unit][0] += 1
            logic_rows[unit][1] += watts

        if kind != "fillers and taps":
            flavour = "memories" if kind == "memories" else None
            found = THRESHOLD.search(cell)
            if flavour is None and found:
                flavour = THRESHOLD_NAMES[found.group(1)]
            if flavour is None:
                raise ProfileError(f"no threshold class for {instance} ({cell})")
            leakage[flavour][0] += 1
            leakage[flavour][1] += leak

    figures = {
        "corner": corner, "periods": periods, "total": total + fixed_total, "fixed": fixed_total,
        "by_class": by_class, "memory": memory, "clock_tree": clock_tree,
        "register_rows": register_rows, "logic_rows": logic_rows, "leakage": leakage,
        "leakage_all": leakage_all, "split": split, "over_estimates": over_estimates,
        "slew": args.clock_slew, "instances": len(rows),
    }
    check_sums(figures)
    figures["groups_mw"] = groups_total(power_dir, args.limits)
    if abs(round(figures["total"] * 1e3, 2) - figures["groups_mw"]) > 0.01 + 1e-9:
        raise ProfileError(f"total {figures['total'] * 1e3:.2f} mW against power_groups.py "
                           f"{figures['groups_mw']:.2f} mW")
    return figures


def check_sums(figures):
    by_class = figures["by_class"]

    def agree(first, second, what):
        if abs(first - second) > 1e-9 + 1e-9 * abs(second):
            raise ProfileError(f"classes do not add up: {what} {first * 1e3:.6f} mW "
                               f"against {second * 1e3:.6f} mW")

    agree(sum(value[1] for value in by_class.values()), figures["total"], "classes")
    agree(sum(row["fixed"] + row["clock"] + row["data"] + row["leakage"]
              for row in figures["memory"].values()), by_class["memories"][1], "memory parts")
    agree(sum(value[1] for value in figures["clock_tree"].values()), by_class["clock tree"][1],
          "clock tree parts")
    agree(sum(row["clock_gated"] + row["clock_ungated"] + row["data"]
              for row in figures["register_rows"].values()), by_class["registers"][1], "register units")
    agree(sum(value[1] for value in figures["logic_rows"].values()), by_class["combinational"][1],
          "combinational units")
    agree(sum(value[1] for value in figures["leakage"].values()), figures["leakage_all"],
          "leakage classes")
    if sum(value[0] for value in by_class.values()) != figures["instances"]:
        raise ProfileError("classes do not add up in cells")


def clock_pin_watts(cells, cell_name, instance, activity):
    cell = cells.get(cell_name)
    if cell is None or cell.clock_pin is None:
        raise ProfileError(f"no clock pin for {cell_name} in the Liberty files")
    rate = activity.get(f"{instance}.{cell.clock_pin}")
    if rate is None:
        raise ProfileError(f"no activity for {instance}.{cell.clock_pin}")
    return clock_pin_energy(cell, instance, activity) * rate[0]


def gate_duty(gate, activity):
    enable = activity.get(f"{gate}.{GATE_ENABLE}")
    if enable is None:
        raise ProfileError(f"no activity for {gate}.{GATE_ENABLE}")
    return enable[1]


# ==============================================================================
# Report
# ==============================================================================
def duty_range(values):
    low, high = min(values), max(values)
    mean = sum(values) / len(values)
    return f"{100 * mean:.1f}%", f"{100 * low:.1f}-{100 * high:.1f}%"


def spoken_list(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def memory_section(figures):
    rows = []
    order = list(MEMORY_KINDS)
    for cell in sorted(figures["memory"], key=lambda name: (order.index(name) if name in order
                                                             else len(order), name)):
        row = figures["memory"][cell]
        kind = f"{MEMORY_KINDS[cell]} {cell.split('_')[-1]}" if cell in MEMORY_KINDS else cell
        mean, spread = duty_range(row["enable"])
        gate = duty_range(row["gates"])[0] if row["gates"] else "ungated"
        if row["gates"] and len(row["gates"]) < row["cells"]:
            gate += f" ({len(row['gates'])} of {row['cells']})"
        rows.append([kind, count(row["cells"]), milliwatts(row["fixed"]), milliwatts(row["clock"]),
                     milliwatts(row["data"]), milliwatts(row["leakage"]),
                     milliwatts(row["fixed"] + row["clock"] + row["data"] + row["leakage"]),
                     mean, spread, gate])
    memories = figures["memory"].values()
    rows.append(["total", count(figures["by_class"]["memories"][0])]
                + [milliwatts(sum(row[part] for row in memories))
                   for part in ("fixed", "clock", "data", "leakage")]
                + [milliwatts(figures["by_class"]["memories"][1]), "", "", ""])
    return [heading("1. Memories", "-"), "", paragraph(
        "The fixed figures are those of the limits file, added once per macro on top of the "
        "analysis. The clock pin is the Liberty energy per clock edge times the toggle rate at the "
        "macro's clock pin. The data pins hold the rest of the macro's internal power and the "
        "switching of its outputs. The chip-enable duty is the share of the workload with "
        f"{CHIP_ENABLE} high, as mean and range over the macros of a kind, and the gate enable is "
        "the enable duty of a clock gate that a macro's clock passes."), "",
        "The memories' power in mW is given in the following table.", "",
        table(["Kind", "Cells", "Fixed", "Clock pin", "Data pins", "Leakage", "Total", "CE duty",
               "CE range", "Gate enable"], rows)]


def clock_tree_section(figures):
    tree = figures["clock_tree"]
    rows = [[part, count(tree[part][0]), milliwatts(tree[part][1])]
            for part in ("buffers", "inverters", "clock gates")]
    rows.append(["total", count(figures["by_class"]["clock tree"][0]),
                 milliwatts(figures["by_class"]["clock tree"][1])])
    return [heading("2. Clock tree", "-"), "", paragraph(
        "The clock tree holds the cells of the power session's clock group, as given in the "
        "following table."), "", table(["Part", "Cells", "Power (mW)"], rows)]


def register_section(figures):
    units = figures["register_rows"]
    rows = []
    for unit, row in sorted(units.items(), key=lambda item: (-sum(item[1][part] for part in
                                                                  ("clock_gated", "clock_ungated",
                                                                   "data")), item[0])):
        rows.append([unit, count(row["gated"]), count(row["ungated"]), milliwatts(row["clock_gated"]),
                     milliwatts(row["clock_ungated"]), milliwatts(row["data"]),
                     milliwatts(row["clock_gated"] + row["clock_ungated"] + row["data"])])
    rows.append(["total"] + [count(sum(row[side] for row in units.values()))
                             for side in ("gated", "ungated")]
                + [milliwatts(sum(row[part] for row in units.values()))
                   for part in ("clock_gated", "clock_ungated", "data")]
                + [milliwatts(figures["by_class"]["registers"][1])])
    text = ("A register is gated where its clock pin leads back through buffers and inverters to a "
            "clock gate, and ungated where it leads to a clock port. The split between clock pin and "
            "data is an estimate. The clock pin is the internal energy of the cell's clock pin in "
            f"the {figures['corner']} Liberty at a {figures['slew']:g} ps clock transition, with each "
            "of the pin's power conditions weighted by its chance under the workload's pin duties, "
            "times the toggle rate at the pin. The data column is the rest of the register's power.")
    if figures["over_estimates"]:
        text += (f" On {count(figures['over_estimates'])} registers the clock pin estimate exceeds "
                 "the register's own internal power.")
    if figures["split"]:
        text += (f" Since {spoken_list(sorted(figures['split']))} holds more than "
                 f"{SPLIT_SHARE:.0%} of the registers, it is shown by its second level, and its own "
                 "row keeps the registers at its first level.")
    return [heading("3. Registers by unit", "-"), "", paragraph(text), "",
            "The registers' power in mW is given by unit in the following table.", "",
            table(["Unit", "Gated", "Ungated", "Clock gated", "Clock ungated", "Data", "Total"], rows)]


def combinational_section(figures):
    units = figures["logic_rows"]
    rows = [[unit, count(value[0]), milliwatts(value[1])]
            for unit, value in sorted(units.items(), key=lambda item: (-item[1][1], item[0]))]
    rows.append(["total", count(figures["by_class"]["combinational"][0]),
                 milliwatts(figures["by_class"]["combinational"][1])])
    text = ("A combinational cell belongs to the unit of the registers, memories or clock gate "
            "enables that its outputs reach through the fewest cells, and where those differ, to the "
            "unit most of its nearest loads belong to. Remapped gates, placed inverters and tie cells "
            "are placed the same way. Hold cells and repeaters are passed through but counted apart.")
    if OUTPUT_PORTS in units:
        text += f" The {OUTPUT_PORTS} row holds cells whose nearest loads are ports."
    if UNREACHED in units:
        text += f" The {UNREACHED} row holds cells whose outputs reach neither."
    return [heading("4. Combinational cells by unit", "-"), "", paragraph(text), "",
            "The combinational cells' power is given by unit in the following table.", "",
            table(["Unit", "Cells", "Power (mW)"], rows)]


def other_section(figures):
    rows = [[kind, count(figures["by_class"][kind][0]), milliwatts(figures["by_class"][kind][1])]
            for kind in ("hold cells", "repeaters", "spares", "fillers and taps")]
    return [heading("5. Hold cells, repeaters and spares", "-"), "", paragraph(
        "Hold cells are the hold* instances and HB* cells. Repeaters are the buffers and inverters "
        "inserted by repair, the fanout trees, the ports and scan stitching. Spares include their "
        "flops and tie cells. Their power is given in the following table."), "",
        table(["Class", "Cells", "Power (mW)"], rows)]


def leakage_section(figures):
    leakage = figures["leakage"]
    rows = [[flavour, count(leakage[flavour][0]), milliwatts(leakage[flavour][1])]
            for flavour in ("LVT", "RVT", "SLVT", "memories") if flavour in leakage]
    rows.append(["total", count(sum(value[0] for value in leakage.values())),
                 milliwatts(figures["leakage_all"])])
    return [heading("6. Leakage by threshold voltage", "-"), "", paragraph(
        "The leakage of every cell but the fillers and taps is given by threshold voltage class "
        "in the following table."), "", table(["Class", "Cells", "Leakage (mW)"], rows)]


def total_section(figures):
    rows = [[kind, count(figures["by_class"][kind][0]), milliwatts(figures["by_class"][kind][1])]
            for kind in CLASS_ORDER]
    rows.append(["total", count(figures["instances"]), milliwatts(figures["total"])])
    return [heading("7. Total", "-"), "", paragraph(
        "Every instance falls in exactly one class of the following table. The total is the sum of "
        "the instances' power and the fixed memory figures, and power_groups.py gives "
        f"{figures['groups_mw']:.2f} mW for the same run."), "",
        table(["Class", "Cells", "Power (mW)"], rows)]


def write_report(figures):
    periods = spoken_list([f"{clock} at {count(round(period * 1e12))} ps"
                           for clock, period in sorted(figures["periods"].items())])
    parts = [heading("Power profile", "="), "", paragraph(
        f"The sign-off power analysis ran at the {figures['corner']} corner on the workload "
        f"activity, with {periods}. The block draws {figures['total'] * 1e3:.2f} mW, of which "
        f"{figures['fixed'] * 1e3:.2f} mW are the fixed memory figures.")]
    for section in (memory_section, clock_tree_section, register_section, combinational_section,
                    other_section, leakage_section, total_section):
        parts += [""] + section(figures)
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Class the power of a sign-off run.")
    parser.add_argument("run", help="sign-off folder, holding power/ and activity/")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--output", help="reStructuredText file to write")
    parser.add_argument("--clock-slew", type=float, default=CLOCK_SLEW_PS,
                        help="clock transition in ps for the clock pin energy")
    args = parser.parse_args()

    print(f"{NAME}  {args.run}")
    if args.output and os.path.exists(args.output):
        os.remove(args.output)
    try:
        figures = profile(args)
    except (ProfileError, OSError, ValueError, EOFError) as error:
        fail(str(error))
    report = write_report(figures)
    print(report)
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as output:
            output.write(report)
    print(f"PASS {NAME} {figures['total'] * 1e3:.2f} mW in {count(figures['instances'])} instances, "
          f"{figures['fixed'] * 1e3:.2f} mW fixed memory figures, power_groups.py "
          f"{figures['groups_mw']:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

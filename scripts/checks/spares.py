#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spares.py  Spare cell clusters, their wiring and their reach
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from fanout import fanout_ends

NAME = "spares"
SPARE = re.compile(r"^spare_(\d{3})_(?:([a-z][a-z0-9]*)_(\d+)|tie)$")
TIE_NET = re.compile(r"^spare_\d{3}_low$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
LOCKUP = re.compile(r"^DLL")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
STEM = re.compile(r"^([A-Z]+\d*)x")
DRIVE = re.compile(r"^[A-Z]+\d*(x[0-9a-z]+)_")
ROTATED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "COVER"}
PERCENTILES = (50, 95)
LISTED = 10


class DefError(Exception):
    pass


def fail(message):
    print(f"FAIL {NAME} {message}")
    sys.exit(1)


# ==============================================================================
# LEF reading
# ==============================================================================
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    """Class, size and signal pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = Macro(words[1])
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION" and len(words) > 1:
                        pin["direction"] = words[1]
                    elif words[0] == "USE" and len(words) > 1:
                        pin["use"] = words[1]
                    elif words == ["END", pin["name"]]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            if pin["direction"] == "INPUT":
                                macro.inputs.append(pin["name"])
                            elif pin["direction"] == "OUTPUT":
                                macro.outputs.append(pin["name"])
                        pin = None
                    continue
                if words[0] == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise DefError(f"{path}:{number}: cannot read SIZE of {macro.name}")
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": None}
                elif words == ["END", macro.name]:
                    if macro.width is None or macro.kind is None:
                        raise DefError(f"{path}: macro {macro.name} has no SIZE or CLASS")
                    macros[macro.name] = macro
                    macro = None
        if macro is not None:
            raise DefError(f"{path}: macro {macro.name} does not end")
    if not macros:
        raise DefError("no macros in the LEF files")
    return macros


# ==============================================================================
# DEF reading
# ==============================================================================
class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pins = defaultdict(dict)
        self._read(path)
        for net, ends in self.nets.items():
            for instance, pin in ends:
                if instance != "PIN":
                    if instance not in self.components:
                        raise DefError(f"net {net} names no component {instance}")
                    self.pins[instance][pin] = net

    def _read(self, path):
        self.counts = {}
        section = None
        words = []
        head = True
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                # Wiring of a routed net is skipped up to its semicolon
                if section == "NETS" and not head:
                    if line.rstrip().endswith(";"):
                        self._statement(section, words, number)
                        words = []
                        head = True
                    continue
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if section is None:
                    if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) > 3:
                        self.units = int(tokens[3])
                    elif tokens[0] in ("COMPONENTS", "PINS", "NETS") and len(tokens) == 3:
                        if tokens[0] in self.counts:
                            raise DefError(f"line {number}: a second {tokens[0]} section")
                        section = tokens[0]
                        self.counts[section] = [int(tokens[1]), 0]
                    continue
                if not words and tokens == ["END", section]:
                    expected, found = self.counts[section]
                    if expected != found:
                        raise DefError(f"{section} holds {found} statements, its header says {expected}")
                    section = None
                    continue
                if not words and tokens[0] != "-":
                    raise DefError(f"line {number}: cannot read '{line.strip()[:60]}' in {section}")
                if section == "NETS" and "+" in tokens:
                    words.extend(tokens[:tokens.index("+")])
                    head = False
                else:
                    words.extend(tokens)
                if line.rstrip().endswith(";"):
                    self._statement(section, words, number)
                    words = []
                    head = True
        if section is not None:
            raise DefError(f"section {section} does not end")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.counts:
                raise DefError(f"no {section} section")
        if self.units is None:
            raise DefError("no UNITS DISTANCE")

    def _statement(self, section, words, number):
        if words and words[-1] == ";":
            words = words[:-1]
        if len(words) < 2:
            raise DefError(f"line {number}: empty {section} statement")
        self.counts[section][1] += 1
        name = words[1]
        if section == "COMPONENTS":
            self._component(name, words, number)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.ports[name] = direction
        else:
            ends = words[2:]
            if len(ends) % 4:
                raise DefError(f"line {number}: cannot read the connections of net {name}")
            connections = []
            for index in range(0, len(ends), 4):
                opening, instance, pin, closing = ends[index:index + 4]
                if opening != "(" or closing != ")" or instance == "*":
                    raise DefError(f"line {number}: cannot read the connections of net {name}")
                connections.append((instance, pin))
            self.nets[name] = connections

    def _component(self, name, words, number):
        if len(words) < 3 or words[2] == "+":
            raise DefError(f"line {number}: component {name} has no master")
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in PLACED and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    status = word
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    raise DefError(f"line {number}: cannot read the place of {name}") from None
            elif word == "UNPLACED" and words[index - 1] == "+":
                status = word
        self.components[name] = Component(name, words[2], status, x, y, orient)

    def placed(self, name):
        return self.components[name].status in PLACED

    def box(self, name, macros):
        """Placed box of a component in um, its size turned by orientation."""
        component = self.components[name]
        macro = macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ROTATED:
            width, height = height, width
        x = component.x / self.units
        y = component.y / self.units
        return x, y, x + width, y + height

    def centre(self, name, macros):
        x0, y0, x1, y1 = self.box(name, macros)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def driver(self, net, macros):
        """Cell pin or input port that drives a net."""
        port = None
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    port = ("PIN", pin)
            elif pin in macros[self.components[instance].master].outputs:
                return instance, pin
        return port


def read_design(def_path, lef_paths):
    macros = read_lefs(lef_paths)
    design = Design(def_path)
    for component in design.components.values():
        if component.master not in macros:
            raise DefError(f"master {component.master} of {component.name} is in no LEF")
    return design, macros


def spare_parts(name):
    """Cluster, function and index of a spare's name; the tie has function 'tie'."""
    match = SPARE.match(name)
    if not match:
        return None
    cluster, function, index = match.groups()
    if function is None:
        return int(cluster), "tie", 0
    return int(cluster), function, int(index)


def function_of(master, masters=()):
    """Function word of a spare master, as the names use it (NAND2x1 gives nand2).

    A master that follows another of the same function in the spare lists
    adds its drive, as the spares stage names it (BUFx4 after BUFx12f gives
    bufx4).
    """
    if master.startswith(("SDF", "DFF")):
        return "flop"
    match = STEM.match(master)
    if not match:
        return None
    stem = match.group(1)
    for other in masters:
        if other == master:
            break
        other_match = STEM.match(other)
        if other_match and other_match.group(1) == stem:
            drive = DRIVE.match(master)
            return (stem + drive.group(1)).lower() if drive else None
    return stem.lower()


# ==============================================================================
# Nearest points
# ==============================================================================
class Grid:
    """Points in square buckets, for nearest and within-radius searches."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[self.key(point[0], point[1])].append(point)
        columns = [key[0] for key in self.buckets] or [0]
        rows = [key[1] for key in self.buckets] or [0]
        self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def key(self, x, y):
        return math.floor(x / self.size), math.floor(y / self.size)

    def ring(self, column, row, distance):
        if distance == 0:
            yield column, row
            return
        for step in range(-distance, distance + 1):
            yield column + step, row - distance
            yield column + step, row + distance
        for step in range(-distance + 1, distance):
            yield column - distance, row + step
            yield column + distance, row + step

    def nearest(self, x, y):
        column, row = self.key(x, y)
        low_column, low_row, high_column, high_row = self.bounds
        last = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = None
        for distance in range(last + 1):
            for key in self.ring(column, row, distance):
                for point in self.buckets.get(key, ()):
                    length = math.hypot(point[0] - x, point[1] - y)
                    if best is None or length < best[0]:
                        best = (length, point[2])
            # Every bucket further out lies at least this far away
            if best is not None and best[0] <= distance * self.size:
                break
        return best

    def within(self, x, y, radius):
        column, row = self.key(x, y)
        span = math.ceil(radius / self.size)
        for step_x in range(-span, span + 1):
            for step_y in range(-span, span + 1):
                for point in self.buckets.get((column + step_x, row + step_y), ()):
                    if math.hypot(point[0] - x, point[1] - y) <= radius:
                        yield point[2]


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


# ==============================================================================
# Base state
# ==============================================================================
def chain_ends(design, macros, net):
    """Loads at the end of a scan link, through repeaters and lockup latches."""
    def through(load):
        instance, pin = load
        if instance == "PIN":
            return None
        macro = macros[design.components[instance].master]
        if pin in macro.outputs:
            return None
        if REPEATER.match(macro.name) or (LOCKUP.match(macro.name) and pin == "D"):
            return [design.pins[instance].get(output) for output in macro.outputs]
        return None

    def keep(load):
        instance, pin = load
        if instance == "PIN":
            return design.ports.get(pin) != "INPUT"
        return pin not in macros[design.components[instance].master].outputs

    return fanout_ends([net], lambda name: design.nets.get(name, []), through, keep)


def is_tie_net(design, macros, net):
    if TIE_NET.match(net):
        return True
    driver = design.driver(net, macros)
    return driver is not None and driver[0] != "PIN" and design.components[driver[0]].master.startswith("TIE")


def wiring_faults(design, macros, name, function, members):
    """Ways in which a spare differs from its state as placed."""
    cluster = SPARE.match(name).group(1)
    tie_net = f"spare_{cluster}_low"
    macro = macros[design.components[name].master]
    pins = design.pins.get(name, {})
    faults = []

    if function == "tie":
        for output in macro.outputs:
            if pins.get(output) != tie_net:
                faults.append(f"{name} {output} is on {pins.get(output) or 'no net'}, not {tie_net}")
        for instance, pin in design.nets.get(tie_net, []):
            if instance == name:
                continue
            if instance not in members:
                faults.append(f"{tie_net} also reaches {instance} {pin}, outside its cluster")
        return faults

    for pin in macro.inputs:
        net = pins.get(pin)
        if function == "flop" and pin != "D":
            if net is None:
                faults.append(f"{name} {pin} is unconnected")
            elif is_tie_net(design, macros, net):
                faults.append(f"{name} {pin} is on the tie net {net}")
        elif net != tie_net:
            faults.append(f"{name} {pin} is on {net or 'no net'}, not {tie_net}")

    for pin in macro.outputs:
        net = pins.get(pin)
        if function == "flop":
            ends = chain_ends(design, macros, net)
            link = len(ends) == 1 and (ends[0][1] == "SI" if ends[0][0] != "PIN" else SCAN_OUT.match(ends[0][1]))
            if not link:
                reached = ", ".join(f"{instance} {port}" for instance, port in ends[:3]) or "nothing"
                faults.append(f"{name} {pin} reaches {len(ends)} loads ({reached}), not one scan input")
        elif net is not None and any(end != (name, pin) for end in design.nets.get(net, [])):
            faults.append(f"{name} {pin} drives net {net}")
    return faults


def mix_faults(design, label, members, mix):
    """Ways in which a cluster's cells differ from a mix."""
    expected = {f"spare_{label}_tie": "tie"}
    for function, (master, count) in mix.items():
        if function != "tie":
            expected.update({f"spare_{label}_{function}_{index}": function for index in range(count)})
    faults = [f"cluster {label} lacks {name}" for name in sorted(set(expected) - set(members))]
    faults += [f"cluster {label} holds {name} beyond its mix" for name in sorted(set(members) - set(expected))]
    for name in sorted(set(members) & set(expected)):
        master = design.components[name].master
        if master != mix[expected[name]][0]:
            faults.append(f"{name} is {master}, not {mix[expected[name]][0]}")
    return faults


def check_cluster(design, macros, number, members, mix, dense_mix):
    """Faults of a cluster's mix and places, its centre, its spread and whether it is dense.

    A cluster with a spare flop must hold the standard mix. One without can
    hold the dense mix, and its faults are those of the nearer of the two.
    """
    label = f"{number:03d}"
    faults = mix_faults(design, label, members, mix)
    dense = False
    if dense_mix and not any(parts[0] == "flop" for parts in members.values()):
        dense_found = mix_faults(design, label, members, dense_mix)
        if len(dense_found) <= len(faults):
            faults, dense = dense_found, True
    for name in sorted(members):
        status = design.components[name].status
        if status != "FIXED":
            faults.append(f"{name} is {status or 'without a place'}, not FIXED")

    placed = [name for name in members if design.placed(name)]
    if not placed:
        return faults, None, None, dense
    boxes = [design.box(name, macros) for name in placed]
    centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    spread = max(math.dist(centre, design.centre(name, macros)) for name in placed)
    return faults, centre, spread, dense


def read_used(path, spares):
    used = set()
    with open(path) as names:
        for number, line in enumerate(names, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name = words[0]
            if name not in spares:
                raise DefError(f"{path}:{number}: {name} is no spare cell of the DEF")
            used.add(name)
    return used


# ==============================================================================
# Report
# ==============================================================================
def write_report(args, rows, dense):
    with open(args.report, "w") as out:
        rule = "# " + "-" * 78
        out.write(f"{rule}\n# spares.rpt  Generated by scripts/checks/spares.py\n{rule}\n")
        out.write(f"# design {args.design}, reach {args.reach:g} um, spread {args.spread:g} um, "
                  f"spacing {args.spacing:g} um\n")
        out.write(f"# {counted(len(rows), 'cluster')}, {len(dense)} of them dense\n")
        out.write("# The centre is the middle of the box around the cluster's cells, and a\n")
        out.write("# logic cell is within reach when its centre is.\n\n")
        out.write(f"{'cluster':<8} {'x_um':>8} {'y_um':>8} {'cells':>6} {'spread_um':>10} {'logic':>6} "
                  f"{'faults':>7} mix\n")
        for number, x, y, cells, spread, logic, faults in rows:
            mix = "dense" if number in dense else "standard"
            out.write(f"{number:03d}      {x:>8.2f} {y:>8.2f} {cells:>6} {spread:>10.2f} {logic:>6} "
                      f"{faults:>7} {mix}\n")


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters, their wiring and their reach")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for sizes and pins")
    parser.add_argument("--cells", nargs="+", required=True, help="master and count of each spare of a cluster")
    parser.add_argument("--dense-cells", nargs="*", default=[],
                        help="master and count of each spare of a dense cluster, which holds no flop")
    parser.add_argument("--tie", required=True, help="master of a cluster's tie cell")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a cluster, um")
    parser.add_argument("--spread", type=float, required=True,
                        help="largest distance from a cluster's centre to its cells, um")
    parser.add_argument("--spacing", type=float, required=True,
                        help="smallest distance between two cluster centres, um (0 for none)")
    parser.add_argument("--used", help="file of the spares that an ECO took into use, one a line, name first")
    parser.add_argument("--report", help="cluster table to write")
    args = parser.parse_args()

    # Expected mixes
    for cells in (args.cells, args.dense_cells):
        if len(cells) % 2:
            fail(f"spare cells '{' '.join(cells)}' are not pairs of master and count")
    masters = args.cells[::2] + args.dense_cells[::2]
    mix = {}
    dense_mix = {}
    for cells, expected in ((args.cells, mix), (args.dense_cells, dense_mix)):
        for master, count in zip(cells[::2], cells[1::2]):
            function = function_of(master, masters)
            if function is None or not count.isdigit() or function in expected:
                fail(f"cannot read spare cell '{master} {count}'")
            expected[function] = (master, int(count))
        if expected:
            expected["tie"] = (args.tie, 1)
    if "flop" in dense_mix:
        fail("the dense mix holds a flop, so it cannot be told from the standard one")

    # Inputs
    try:
        design, macros = read_design(args.design, args.lef)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    except (DefError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    clusters = defaultdict(dict)
    logic = []
    standard = 0
    standard_area = 0.0
    spare_area = 0.0
    for name, component in design.components.items():
        macro = macros[component.master]
        parts = spare_parts(name)
        if name.startswith("spare_") and parts is None:
            fail(f"cannot read the spare name {name}")
        if parts is not None:
            clusters[parts[0]][name] = parts[1:]
        if not macro.kind.startswith("CORE") or not design.placed(name):
            continue
        if PHYSICAL.match(component.master) or macro.kind in PHYSICAL_CLASSES:
            continue
        standard += 1
        standard_area += macro.width * macro.height
        if parts is None:
            logic.append(name)
        else:
            spare_area += macro.width * macro.height
    spares = {name: (number,) + parts for number, members in clusters.items() for name, parts in members.items()}
    if not spares:
        fail(f"no spare cells in {args.design}")
    if not logic:
        fail(f"no placed logic cells in {args.design}")

    used = set()
    if args.used:
        try:
            used = read_used(args.used, spares)
        except OSError as error:
            fail(f"cannot read {args.used}: {error.strerror}")
        except DefError as error:
            fail(f"cannot read {error}")

    # Clusters, their mix and spread
    faults = {}
    centres = {}
    spread = {}
    dense = set()
    for number in range(max(clusters) + 1):
        found, centres[number], spread[number], is_dense = check_cluster(design, macros, number,
                                                                         clusters.get(number, {}), mix, dense_mix)
        if found:
            faults[number] = found
        if is_dense:
            dense.add(number)
    centres = {number: centre for number, centre in centres.items() if centre is not None}
    spread = {number: length for number, length in spread.items() if length is not None}
    if not centres:
        fail(f"no placed spare cluster in {args.design}")
    incomplete = sorted(faults)
    wide = sorted(number for number, length in spread.items() if length > args.spread)

    # Spacing of the centres
    pairs = sorted((math.dist(centres[first], centres[second]), first, second)
                   for first in centres for second in centres if first < second)
    crowded = [pair for pair in pairs if pair[0] < args.spacing]

    # Wiring as placed
    wired = {}
    for name, (cluster, function, index) in sorted(spares.items()):
        found = wiring_faults(design, macros, name, function, clusters[cluster])
        if found:
            wired[name] = found
    unlisted = {name: found for name, found in wired.items() if name not in used}
    idle = sorted(name for name in used if name not in wired)

    # Distances from the logic
    cluster_grid = Grid([(x, y, number) for number, (x, y) in centres.items()], args.reach)
    free_flops = [name for name, parts in spares.items()
                  if parts[1] == "flop" and name not in used and design.placed(name)]
    flop_grid = Grid([design.centre(name, macros) + (name,) for name in free_flops], args.reach)
    to_cluster = []
    to_flop = []
    nearby = Counter()
    for name in logic:
        x, y = design.centre(name, macros)
        length, number = cluster_grid.nearest(x, y)
        to_cluster.append((length, name, number))
        if free_flops:
            length, flop = flop_grid.nearest(x, y)
            to_flop.append((length, name, flop))
        nearby.update(cluster_grid.within(x, y, args.reach))
    lonely = sorted(number for number in centres if nearby[number] == 0)
    far = max(to_cluster)
    beyond = sorted((entry for entry in to_cluster if entry[0] > args.reach), reverse=True)

    # Report file
    if args.report:
        rows = []
        for number in range(max(clusters) + 1):
            members = clusters.get(number, {})
            count = len(faults.get(number, [])) + sum(len(wired.get(name, [])) for name in members
                                                      if name not in used)
            rows.append((number,) + centres.get(number, (math.nan, math.nan))
                        + (len(members), spread.get(number, math.nan), nearby[number], count))
        write_report(args, rows, dense)

    # Console
    functions = Counter((parts[1], design.components[name].master) for name, parts in spares.items())
    ties = sum(count for (function, master), count in functions.items() if function == "tie")
    print(f"{NAME}  {args.design}, {len(clusters)} clusters" + (f", report in {args.report}" if args.report else ""))
    print(f"{'function':<9} {'cell':<22} {'cells':>7}")
    rank = {function: index for index, function in enumerate(mix)}
    for (function, master), count in sorted(functions.items(), key=lambda item: (rank.get(item[0][0], 99), item[0])):
        print(f"{function:<9} {master:<22} {count:>7}")
    print(f"spare cells {len(spares) - ties:,} and tie cells {ties}, together {100.0 * len(spares) / standard:.1f}% "
          f"of {standard:,} placed standard cells and {100.0 * spare_area / standard_area:.1f}% of their area "
          f"(taps, fill and decap left out)")
    print(f"clusters {max(clusters) + 1}, numbered 000 to {max(clusters):03d}, {len(dense)} dense, "
          f"{max(clusters) + 1 - len(incomplete)} complete, cells up to {max(spread.values()):.2f} um from the "
          f"centre of the box around their cluster (max {args.spread:g} um)")
    print(f"wiring as placed {len(spares) - len(wired)} spares, otherwise {len(unlisted)}, "
          f"listed as used {len(used)}")
    if used:
        by_function = Counter(spares[name][1] for name in used)
        print("used " + ", ".join(f"{function} {count}" for function, count in sorted(by_function.items())))
        for function in sorted(by_function):
            names = sorted(name for name in used if spares[name][1] == function)
            print(f"  {function:<7} {' '.join(names)}")
    for name in idle:
        print(f"  {name} is listed as used but is wired as placed")
    for label, values in (("cluster centre", to_cluster), ("free spare flop", to_flop)):
        if not values:
            print(f"distance to the nearest {label}: none is free")
            continue
        lengths = [value[0] for value in values]
        shares = ", ".join(f"{share}% {percentile(lengths, share):.1f} um" for share in PERCENTILES)
        worst = max(values)
        print(f"distance to the nearest {label} from {len(values):,} logic cells (centre to centre, "
              f"Euclidean): {shares}, largest {worst[0]:.1f} um ({worst[1]})")
    if pairs:
        gap, first, second = pairs[0]
        print(f"closest clusters {first:03d} and {second:03d}, {gap:.1f} um apart"
              + (f" (min {args.spacing:g} um, {counted(len(crowded), 'pair')} closer)" if args.spacing > 0 else ""))
    fewest = sorted(centres, key=lambda number: (nearby[number], number))[:3]
    print(f"logic cells within {args.reach:g} um of a cluster centre: fewest "
          + ", ".join(f"{nearby[number]} (cluster {number:03d})" for number in fewest))

    # Faults
    listed = [text for number in incomplete for text in faults[number]]
    listed += [f"cluster {number:03d} spreads {spread[number]:.2f} um from its centre" for number in wide]
    listed += [f"clusters {first:03d} and {second:03d} stand {gap:.2f} um apart" for gap, first, second in crowded]
    listed += [text for name in sorted(unlisted) for text in unlisted[name]]
    listed += [f"cluster {number:03d} has no logic cell within {args.reach:g} um" for number in lonely]
    listed += [f"{name} lies {length:.1f} um from cluster {number:03d}, the nearest"
               for length, name, number in beyond]
    for text in listed[:LISTED]:
        print(f"  {text}")
    if len(listed) > LISTED:
        print(f"  and {len(listed) - LISTED} more")

    summary = []
    if beyond:
        summary.append(f"{counted(len(beyond), 'logic cell')} beyond {args.reach:g} um of a cluster centre, "
                       f"largest {far[0]:.1f} um")
    if incomplete:
        summary.append(counted(len(incomplete), "incomplete cluster"))
    if wide:
        summary.append(f"{counted(len(wide), 'cluster')} wider than {args.spread:g} um")
    if crowded:
        summary.append(f"{counted(len(crowded), 'cluster pair')} closer than {args.spacing:g} um, "
                       f"closest {crowded[0][0]:.2f} um")
    if unlisted:
        summary.append(f"{counted(len(unlisted), 'spare')} wired otherwise than placed")
    if lonely:
        summary.append(f"{counted(len(lonely), 'cluster')} with no logic within {args.reach:g} um")
    if summary:
        print(f"FAIL {NAME} " + ", ".join(summary))
        sys.exit(1)
    print(f"PASS {NAME} {len(clusters)} complete clusters ({len(dense)} dense), "
          f"{len(spares) - len(wired)} spares as placed and {len(used)} used, largest distance {far[0]:.1f} um "
          f"to a cluster centre (max {args.reach:g} um)")


if __name__ == "__main__":
    main()

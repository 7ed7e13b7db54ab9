#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_growth.py  Cells added after synthesis, by class and cause
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from fanout import fanout_ends  # noqa: E402

STAGES = ["2_scan_swap", "6_stitch", "7_place", "9_cts", "10_post_cts", "11_route", "12_repair"]
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
MEMORIES = {
    "fakeram7_256x256": "line-store",
    "fakeram7_64x28": "kernel memory",
    "fakeram7_256x32": "map store",
}
FANOUT_LIMIT = 32
CONE_LIMIT = 200


# =============================================================================
# Stage dumps
# =============================================================================
class Stage:
    def __init__(self, path):
        self.cells = {}
        self.macro_pins = {}
        self.ports = {}
        self.hold_ends = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.domains = {}
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "I" and len(fields) in (5, 6):
                    name, master, x, y = fields[1:5]
                    if SKIPPED.match(master):
                        continue
                    pins = []
                    if len(fields) == 6 and fields[5]:
                        for entry in fields[5].split(" "):
                            pin, direction, net = entry.split(":", 2)
                            pins.append((pin, direction, net))
                    self.cells[name] = (master, float(x), float(y), pins)
                elif kind == "M" and len(fields) == 5:
                    self.macro_pins[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif kind == "P" and len(fields) == 6:
                    self.ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
                elif kind == "H" and len(fields) == 3:
                    self.hold_ends[fields[1]] = float(fields[2])
                else:
                    raise ValueError(f"{path}:{number}: unparsed line")
        if not self.cells:
            raise ValueError(f"{path}: no cells")
        for name, (master, x, y, pins) in self.cells.items():
            for pin, direction, net in pins:
                if direction == "O":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, x, y, net) in self.ports.items():
            if direction == "INPUT":
                self.drivers[net] = (None, port)
            else:
                self.loads[net].append((None, port))

    def master(self, name):
        return self.cells[name][0]

    def place(self, name):
        return self.cells[name][1:3]

    def net(self, name, wanted):
        for pin, direction, net in self.cells[name][3]:
            if pin == wanted:
                return net
        return None

    def input_net(self, name):
        for pin, direction, net in self.cells[name][3]:
            if direction == "I":
                return net
        return None

    def output_net(self, name):
        for pin, direction, net in self.cells[name][3]:
            if direction == "O":
                return net
        return None

    def is_register(self, name):
        return self.master(name).startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))

    def is_memory(self, name):
        return self.master(name) in MEMORIES

    def find(self, name):
        """Cell of a timing report's name, which drops the escapes."""
        if name in self.cells:
            return name
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        return escaped if escaped in self.cells else None

    def clock_port(self, name):
        """Clock port behind a register's or memory's clock pin."""
        net = self.net(name, "CLK") or self.net(name, "clk")
        trail = []
        port = None
        while net is not None:
            if net in self.domains:
                port = self.domains[net]
                break
            trail.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            cell, pin = driver
            if cell is None:
                port = pin
                break
            master = self.master(cell)
            if not CLOCK_CELL.match(master):
                break
            net = self.net(cell, "CLK") if master.startswith("ICG") else self.input_net(cell)
        for step in trail:
            self.domains[step] = port
        return port


def load(directory, stage, optional=False):
    path = os.path.join(directory, f"{stage}.tsv")
    if not os.path.exists(path):
        if optional:
            return None
        raise FileNotFoundError(f"{path}: missing stage dump")
    return Stage(path)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# =============================================================================
# Net groups of repeaters
# =============================================================================
def is_added_repeater(stage, added, name):
    return name is not None and name in added and REPEATER.match(stage.master(name))


def root_of(stage, added, name):
    """Cell or port that a tree of added repeaters hangs from."""
    seen = set()
    while is_added_repeater(stage, added, name) and name not in seen:
        seen.add(name)
        driver = stage.drivers.get(stage.input_net(name))
        if driver is None:
            return None, None
        if driver[0] is None:
            return None, driver[1]
        name = driver[0]
    return name, None


def leaves_of(stage, added, name):
    """Loads beyond a tree of added repeaters."""
    def through(load):
        cell = load[0]
        return [stage.output_net(cell)] if is_added_repeater(stage, added, cell) else None

    return fanout_ends([stage.output_net(name)], lambda net: stage.loads.get(net, []), through)


def net_group(stage, base, added, name):
    root, port = root_of(stage, added, name)
    if port is not None:
        if port == "scan_en":
            return "scan_en"
        if port in ("rst_n", "map_rst_n"):
            return "resets"
        return "ports"
    if root is None:
        return "unconnected"
    if stage.is_memory(root):
        return f"{MEMORIES[stage.master(root)]} outputs"
    if "reset" in root:
        return "resets"
    leaves = leaves_of(stage, added, name)
    memories = sorted({MEMORIES[stage.master(cell)] for cell, pin in leaves
                       if cell is not None and stage.is_memory(cell)})
    if memories:
        return f"{memories[0]} inputs"
    if any(cell is None for cell, pin in leaves):
        return "ports"
    if stage.master(root).startswith("FA"):
        return "adder outputs"
    fanout = len(base.loads.get(base.output_net(root), [])) if root in base.cells else 0
    if fanout > FANOUT_LIMIT:
        return "high fanout"
    if stage.is_register(root):
        return "register outputs"
    return "other logic"


# =============================================================================
# Hold ends
# =============================================================================
def data_source(stage, cell, pin):
    """Register or memory behind a data pin, breadth first through logic."""
    pending = [stage.net(cell, pin)]
    seen = set()
    while pending and len(seen) < CONE_LIMIT:
        net = pending.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = stage.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        source = driver[0]
        if stage.is_register(source) or stage.is_memory(source):
            return source
        pending.extend(net for pin, direction, net in stage.cells[source][3] if direction == "I")
    return None


def chain_source(stage, cell, pin):
    """Register that a scan input takes its bit from, through repeaters."""
    net = stage.net(cell, pin)
    for step in range(CONE_LIMIT):
        driver = stage.drivers.get(net)
        if driver is None or driver[0] is None:
            return None
        source = driver[0]
        if not REPEATER.match(stage.master(source)):
            return source
        net = stage.input_net(source)
    return None


def end_group(stage, cell, pin):
    """Group of a hold end: memory inputs, scan links, crossings, ports."""
    if cell is None:
        return "ports"
    master = stage.master(cell)
    if master in MEMORIES:
        source = data_source(stage, cell, pin)
        across = source is not None and stage.clock_port(source) != stage.clock_port(cell)
        return f"{MEMORIES[master]} inputs" + (" from map_clk" if across else "")
    if pin == "SI" or master.startswith("DLL"):
        source = chain_source(stage, cell, pin)
        if source is None or stage.net(source, "CLK") is None:
            return "scan links from ports"
        if stage.net(source, "CLK") == stage.net(cell, "CLK"):
            return "scan links, same leaf"
        return "scan links, other leaf"
    if stage.is_register(cell):
        source = data_source(stage, cell, pin)
        if source is not None and stage.clock_port(source) != stage.clock_port(cell):
            return "clock crossings"
        if stage.clock_port(cell) == "map_clk":
            return "map domain"
        return "register data"
    return "other"


GROUP_ORDER = ["map store inputs from map_clk", "map store inputs", "kernel memory inputs",
               "line-store inputs", "clock crossings", "ports", "map domain",
               "scan links, other leaf", "scan links, same leaf", "scan links from ports",
               "register data"]


def hold_group(stage, added, name):
    """Group of the ends that a hold repeater pads, the first in GROUP_ORDER."""
    groups = set()
    pending = [stage.output_net(name)]
    seen = set()
    while pending and len(seen) < CONE_LIMIT:
        net = pending.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for cell, pin in stage.loads.get(net, []):
            if cell is None or stage.is_register(cell) or stage.is_memory(cell):
                groups.add(end_group(stage, cell, pin))
            else:
                pending.append(stage.output_net(cell))
    for group in GROUP_ORDER:
        if group in groups:
            return group
    return "other"


# =============================================================================
# Classes
# =============================================================================
def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clk_root", "clk_tap", "clk_memory", "clkload", "map_clk_delay")):
        return "clock tree"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if name.startswith(("scan_lockup", "scan_out_buffer")):
        return "scan"
    if name.startswith(("write_leaf", "write_branch", "write_trunk", "scan_en_")):
        return "planned trees"
    if name.startswith("load_slew"):
        return "transition and load"
    if name.startswith(("rebuffer", "placed_inverter")):
        return "placement and setup"
    if name.startswith("remap"):
        return "logic rebuilt by repair"
    if master.startswith("TIE"):
        return "tie cells"
    return "other"


def spares_in(stage):
    return sum(1 for name in stage.cells if name.startswith("spare_"))


def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Cells added after synthesis, from the stage dumps "
                                     "of scripts/cell_growth.tcl (7_gpl.tsv, right after global "
                                     "placement, is optional)")
    parser.add_argument("dumps", help="folder of the stage dumps, 2_scan_swap.tsv to 12_repair.tsv")
    args = parser.parse_args()

    stages = {name: load(args.dumps, name) for name in STAGES}
    placed = load(args.dumps, "7_gpl", optional=True)
    base = stages["2_scan_swap"]
    final = stages["12_repair"]
    synthesized = {name for name in base.cells if not base.is_memory(name)}

    # Stage by stage
    origin = {}
    rows = [("2_scan_swap", f"{len(synthesized):,}", f"{len(synthesized) - spares_in(base):,}", "", "")]
    previous = base
    for name in STAGES[1:]:
        stage = stages[name]
        new = set(stage.cells) - set(previous.cells)
        gone = set(previous.cells) - set(stage.cells)
        cells = sum(1 for cell in stage.cells if not stage.is_memory(cell))
        rows.append((name, f"{cells:,}", f"{cells - spares_in(stage):,}", f"{len(new):,}", f"{len(gone):,}"))
        for cell in new:
            origin.setdefault(cell, name)
        previous = stage
    print_table("Standard cells of each stage database, taps and fill left out",
                ("Stage", "Cells", "Without spares", "Added", "Removed"), rows)

    # Placement split by step, where the database after global placement is given
    if placed is not None:
        for cell, stage in origin.items():
            if stage != "7_place":
                continue
            if cell in placed.cells:
                origin[cell] = "7_place, placer"
            elif cell.startswith("load_slew"):
                origin[cell] = "7_place, slew repair"
            elif cell.startswith("rebuffer"):
                origin[cell] = "7_place, setup repair"

    added = {name for name in final.cells if name not in synthesized and not final.is_memory(name)}
    table = collections.Counter()
    for name in added:
        master = final.master(name)
        kind = kind_of(name, master)
        if kind == "hold":
            group = hold_group(final, added, name)
        elif kind == "port buffers":
            group = "inputs" if name.startswith("input") else "outputs"
        elif kind == "planned trees":
            group = "scan_en" if name.startswith("scan_en_") else "line-store write data"
        elif kind in ("transition and load", "placement and setup"):
            group = net_group(final, base, added, name)
        elif kind == "spare cells":
            group = "tie" if name.endswith("_tie") else name.split("_")[2]
        elif kind == "clock tree":
            group = "memory clock pins" if name.startswith("clk_memory") else \
                "trunk" if name.startswith(("clk_root", "clk_tap")) else \
                "map_clk delay" if name.startswith("map_clk_delay") else "tree"
        else:
            group = ""
        table[(kind, group, origin.get(name, "?"))] += 1
    totals = collections.Counter()
    for (kind, group, stage), count in table.items():
        totals[kind] += count
    rows = []
    for kind in sorted(totals, key=lambda kind: -totals[kind]):
        entries = [(key, count) for key, count in table.items() if key[0] == kind]
        for (kind_, group, stage), count in sorted(entries, key=lambda entry: (entry[0][2], -entry[1], entry[0][1])):
            rows.append((kind, group, stage, f"{count:,}"))
        rows.append((kind, "all", "", f"{totals[kind]:,}"))
    rows.append(("all classes", "", "", f"{len(added):,}"))
    rows.append(("synthesized cells taken out", "", "", f"{len(synthesized - set(final.cells)):,}"))
    print_table("Cells of 12_repair that synthesis did not make, by class, group and stage",
                ("Class", "Group", "Stage", "Cells"), rows)

    # Hold ends as hold repair found them behind the tree
    cts = stages["9_cts"]
    if cts.hold_ends:
        ends = collections.defaultdict(list)
        for pin_name, slack in cts.hold_ends.items():
            if "/" in pin_name:
                cell_name, pin = pin_name.rsplit("/", 1)
                cell = cts.find(cell_name)
                if cell is None:
                    raise ValueError(f"9_cts: hold end {pin_name} names no cell")
                ends[end_group(cts, cell, pin)].append(slack)
            else:
                ends["ports"].append(slack)
        rows = []
        for group in sorted(ends, key=lambda group: -len(ends[group])):
            slacks = sorted(ends[group])
            rows.append((group, f"{sum(1 for slack in slacks if slack < 0):,}",
                         f"{sum(1 for slack in slacks if slack >= 0):,}",
                         f"{slacks[0]:.1f}", f"{slacks[len(slacks) // 2]:.1f}"))
        rows.append(("all", f"{sum(1 for group in ends for slack in ends[group] if slack < 0):,}",
                     f"{sum(1 for group in ends for slack in ends[group] if slack >= 0):,}", "", ""))
        print_table("Hold ends of 9_cts under the repair margin (FF, fast grade, flow constraints)",
                    ("Group", "Missed", "Margin only", "Worst (ps)", "Median (ps)"), rows)

    # Scan links of the final chains by clock leaf
    links = collections.Counter()
    padded = collections.Counter()
    lengths = collections.defaultdict(list)
    hold_on = collections.Counter()
    for name in added:
        if name.startswith("hold"):
            for cell, pin in leaves_of(final, added, name):
                if cell is not None and pin == "SI":
                    hold_on[cell] += 1
    for name in final.cells:
        if not final.master(name).startswith("SDF"):
            continue
        source = chain_source(final, name, "SI")
        if source is None or final.net(source, "CLK") is None:
            continue
        key = "same leaf" if final.net(source, "CLK") == final.net(name, "CLK") else "other leaf"
        links[key] += 1
        lengths[key].append(distance(final.place(source), final.place(name)))
        padded[key] += hold_on[name]
    rows = []
    for key in ("same leaf", "other leaf"):
        mean = sum(lengths[key]) / len(lengths[key]) if lengths[key] else 0.0
        rows.append((key, f"{links[key]:,}", f"{mean:.1f}", f"{padded[key]:,}"))
    print_table("Scan links of 12_repair by the clock leaves of their two flops",
                ("Link", "Links", "Mean length (um)", "Hold cells on the link"), rows)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        sys.exit(1)

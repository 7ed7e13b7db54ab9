#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_layers.py  Routed layers of the clock nets above the leaves
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

LAYERS = [f"M{index}" for index in range(1, 10)]
TRUNK_LAYERS = ("M6", "M7")
CLOCK_CELLS = {"A": re.compile(r"^(BUF|HB|INV|CKINV)"), "CLK": re.compile(r"^ICG")}
OUTPUTS = {"A": "Y", "CLK": "GCLK"}
SINK_PINS = ("CLK", "clk")
WIRE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def fail(message):
    print(f"FAIL clock_layers {message}")
    sys.exit(1)


# ==============================================================================
# DEF reading
# ==============================================================================
def statements(lines, section):
    """Statements of one DEF section, each joined to a single line."""
    inside = False
    parts = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if inside:
        raise DefError(f"section {section} does not end")


def read_design(path):
    masters = {}
    connections = {}
    routing = {}
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                break
        else:
            raise DefError("no COMPONENTS section")
        for statement in statements([line] + list(_until(lines, "END COMPONENTS")), "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise DefError(f"cannot read component: {statement[:80]}")
            masters[match.group(1)] = match.group(2)
        for statement in statements(lines, "NETS"):
            match = re.match(r"-\s+(\S+)\s*(.*)$", statement)
            if not match:
                raise DefError(f"cannot read net: {statement[:80]}")
            name, rest = match.groups()
            head, _, wiring = rest.partition("+")
            connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", rest):
                routing[name] = rest
    if units is None:
        raise DefError("no UNITS DISTANCE")
    return units, masters, connections, routing


def _until(lines, marker):
    for line in lines:
        yield line
        if line.startswith(marker):
            return


def wire_lengths(text, units):
    """Routed length by layer in um, from the wiring of one net."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    lengths = defaultdict(float)
    layer = None
    last = None
    after_via = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_KEYWORDS:
            layer = tokens[index + 1]
            last = None
            after_via = False
            index += 2
            continue
        if token == "+":
            layer = None
        elif token in ("RECT", "VIRTUAL"):
            # Patches and virtual jumps are not wire length
            close = tokens.index(")", index)
            if token == "VIRTUAL" and last is not None:
                values = tokens[index + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
            continue
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        elif token == "(" and layer is not None:
            if after_via:
                raise DefError("a wire goes on past a via without NEW")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise DefError(f"cannot read point {' '.join(values)}")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = close + 1
            continue
        elif layer is not None and last is not None and token != ")":
            after_via = True
        index += 1
    return lengths


# ==============================================================================
# Clock network
# ==============================================================================
def clock_nets(masters, connections, clocks):
    """Every net of the clock network with its kind: trunk or leaf."""
    pins = defaultdict(dict)
    for net, ends in connections.items():
        for instance, pin in ends:
            if instance != "PIN":
                pins[instance][pin] = net
    port_nets = {pin: net for net, ends in connections.items() for instance, pin in ends if instance == "PIN"}

    kinds = {}
    drivers = {}
    front = []
    for clock in clocks:
        if clock not in port_nets:
            raise DefError(f"no clock port {clock}")
        front.append((port_nets[clock], ("PIN", clock)))
    while front:
        net, driver = front.pop()
        if net in kinds:
            continue
        sinks = 0
        cells = 0
        for instance, pin in connections[net]:
            if (instance, pin) == driver or instance == "PIN":
                continue
            master = masters.get(instance, "")
            if pin in CLOCK_CELLS and CLOCK_CELLS[pin].match(master):
                cells += 1
                out = pins[instance].get(OUTPUTS[pin])
                if out is not None:
                    front.append((out, (instance, OUTPUTS[pin])))
            elif pin in SINK_PINS:
                sinks += 1
        if sinks or cells:
            kinds[net] = "leaf" if sinks else "trunk"
            drivers[net] = masters.get(driver[0], "port") if driver[0] != "PIN" else "port"
    return kinds, drivers


# ==============================================================================
# Report
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Layer share of the clock nets above the leaves")
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--min", type=float, required=True, help="least M6-M7 share in percent")
    parser.add_argument("--clocks", nargs="+", default=["clk", "map_clk"])
    args = parser.parse_args()

    try:
        units, masters, connections, routing = read_design(args.design)
        kinds, drivers = clock_nets(masters, connections, args.clocks)
        trunks = sorted(net for net, kind in kinds.items() if kind == "trunk")
        lengths = {net: wire_lengths(routing.get(net, ""), units) for net in trunks}
    except OSError as error:
        fail(f"cannot read {args.design}: {error.strerror}")
    except (DefError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    if not routing:
        fail(f"{args.design} holds no routed nets")
    leaves = len(kinds) - len(trunks)
    if not trunks:
        fail(f"no clock net above the leaf level among {leaves} clock nets")

    rows = []
    for net in trunks:
        total = sum(lengths[net].values())
        share = 100.0 * sum(lengths[net][layer] for layer in TRUNK_LAYERS) / total if total else 0.0
        rows.append((net, drivers[net], total, share))

    all_length = sum(total for _, _, total, _ in rows)
    all_trunk = sum(lengths[net][layer] for net in trunks for layer in TRUNK_LAYERS)
    overall = 100.0 * all_trunk / all_length if all_length else 0.0

    width = max([40] + [len(net) for net in trunks])
    header = f"{'net':<{width}} {'driver':<22} {'total_um':>10}" + "".join(f" {layer + '_um':>9}" for layer in LAYERS)
    with open(args.report, "w") as out:
        rule = "# " + "-" * 78
        out.write(f"{rule}\n# clock_layers.rpt  Generated by scripts/checks/clock_layers.py\n{rule}\n")
        out.write(f"# design {args.design}, clocks {' '.join(args.clocks)}\n")
        out.write(f"# {len(trunks)} nets above the leaf level, {leaves} leaf nets left out\n")
        out.write(f"# {all_length:.1f} um routed above the leaf level, {overall:.1f}% on M6-M7\n\n")
        out.write(f"{header} {'M6M7_pct':>9}\n")
        for net, driver, total, share in rows:
            layers = "".join(f" {lengths[net][layer]:>9.1f}" for layer in LAYERS)
            out.write(f"{net:<{width}} {driver:<22} {total:>10.1f}{layers} {share:>9.1f}\n")

    # The longest misses first, since short stubs beside a gate say little
    low = sorted(((total, share, net) for net, _, total, share in rows if share < args.min), reverse=True)
    worst_share, worst_net = min((share, net) for net, _, _, share in rows)
    print(f"clock_layers  {args.design}, {len(trunks)} nets above the leaf level, report in {args.report}")
    print(f"{all_length:.1f} um routed above the leaf level, {overall:.1f}% on M6-M7")
    for total, share, net in low[:10]:
        print(f"  {net:<{width}} {total:8.1f} um {share:6.1f}% on M6-M7")
    figure = (f"{len(trunks) - len(low)} of {len(trunks)} nets above the leaf level at least "
              f"{args.min:g}% on M6-M7, lowest {worst_share:.1f}% ({worst_net})")
    print(f"{'FAIL' if low else 'PASS'} clock_layers {figure}")
    sys.exit(1 if low else 0)


if __name__ == "__main__":
    main()

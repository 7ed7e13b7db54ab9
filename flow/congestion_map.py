#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py  Routing demand map and channel table from guides
# ------------------------------------------------------------------------------
"""Usage: congestion_map.py GUIDES DEF CONGESTION_REPORT PNG TABLE

Counts the global-route guides of every gcell on each layer against the
tracks that the layer offers there, draws the worse of the horizontal and
vertical ratios as a PNG, and lists each channel blockage of the DEF with
its demand and the router's overflow markers inside it.
"""

import re
import struct
import sys
import zlib

# Track pitch in DEF units, and direction, of the signal layers
LAYERS = {
    "M2": (36, "H"), "M3": (36, "V"), "M4": (48, "H"),
    "M5": (48, "V"), "M6": (64, "H"), "M7": (64, "V"),
}
# The memories' obstructions cover M1 to M4
BLOCKED_OVER_MACROS = {"M2", "M3", "M4"}
ADJUSTMENT = 0.25


def read_guides(path):
    nets = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if fields == ["("]:
                nets.append([])
            elif len(fields) == 5 and fields[4] in LAYERS:
                nets[-1].append((*map(int, fields[:4]), fields[4]))
    return nets


def read_def(path):
    text = open(path).read()
    die = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    xs, ys = die[0::2], die[1::2]
    macros = []
    for name, master, x, y in re.findall(r"- (\S+) (fakeram7_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        width, height = {"fakeram7_256x256": (33250, 84000), "fakeram7_64x28": (14630, 6000),
                         "fakeram7_256x32": (8360, 42000)}[master]
        orient = re.search(re.escape(name) + r" \S+ \+ \S+ \( \d+ \d+ \) (\S+)", text).group(1)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + width, int(y) + height))
    blockages = [tuple(map(int, box)) for box in
                 re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    return (min(xs), min(ys), max(xs), max(ys)), macros, blockages


def read_markers(path):
    markers = []
    with open(path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                markers.append(tuple(round(float(value) * 1000) for value in found.groups()))
    return markers


def colour(ratio):
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 160, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels, scale):
    rows = bytearray()
    for y in reversed(range(height)):
        row = bytearray([0])
        for x in range(width):
            row += bytes(pixels[y][x]) * scale
        rows += bytes(row) * scale
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def main(guide_path, def_path, report_path, png_path, table_path):
    nets = read_guides(guide_path)
    (x0, y0, x1, y1), macros, blockages = read_def(def_path)
    gcell = min(box[2] - box[0] for boxes in nets for box in boxes)
    columns = (x1 - x0 + gcell - 1) // gcell
    rows = (y1 - y0 + gcell - 1) // gcell

    # A net counts once in a gcell of a layer, however many guides overlap there
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    for boxes in nets:
        covered_by_net = set()
        for left, bottom, right, top, layer in boxes:
            for row in range((bottom - y0) // gcell, min(rows, (top - y0 + gcell - 1) // gcell)):
                for column in range((left - x0) // gcell, min(columns, (right - x0 + gcell - 1) // gcell)):
                    covered_by_net.add((layer, row, column))
        for layer, row, column in covered_by_net:
            demand[layer][row][column] += 1

    covered = [[False] * columns for _ in range(rows)]
    for left, bottom, right, top in macros:
        for row in range((bottom - y0) // gcell, min(rows, (top - y0) // gcell)):
            for column in range((left - x0) // gcell, min(columns, (right - x0) // gcell)):
                covered[row][column] = True

    def ratios(row, column):
        result = {}
        for direction in "HV":
            used = capacity = 0.0
            for layer, (pitch, way) in LAYERS.items():
                if way != direction or (covered[row][column] and layer in BLOCKED_OVER_MACROS):
                    continue
                capacity += gcell / pitch * (1.0 - ADJUSTMENT)
                used += demand[layer][row][column]
            result[direction] = used / capacity if capacity else 0.0
        return result

    pixels = [[colour(max(ratios(row, column).values())) for column in range(columns)] for row in range(rows)]
    for left, bottom, right, top in macros:
        for row in range((bottom - y0) // gcell, min(rows, (top - y0) // gcell)):
            for column in ((left - x0) // gcell, min(columns, (right - x0) // gcell) - 1):
                pixels[row][column] = (255, 255, 255)
        for column in range((left - x0) // gcell, min(columns, (right - x0) // gcell)):
            for row in ((bottom - y0) // gcell, min(rows, (top - y0) // gcell) - 1):
                pixels[row][column] = (255, 255, 255)
    write_png(png_path, columns, rows, pixels, 2)

    markers = read_markers(report_path)
    with open(table_path, "w") as table:
        table.write(f"{'Channel (um)':34s} {'V mean':>7s} {'V max':>7s} {'H mean':>7s} {'H max':>7s} {'Overflow':>9s}\n")
        for left, bottom, right, top in blockages:
            # The notch blockage reaches the die's top right corner
            if right >= x1 and top >= y1:
                continue
            cells = [ratios(row, column)
                     for row in range((bottom - y0) // gcell, min(rows, (top - y0) // gcell))
                     for column in range((left - x0) // gcell, min(columns, (right - x0) // gcell))]
            if not cells:
                continue
            inside = sum(1 for a, b, c, d in markers if a < right and c > left and b < top and d > bottom)
            name = f"{left / 1000:.1f},{bottom / 1000:.1f} - {right / 1000:.1f},{top / 1000:.1f}"
            vertical = [cell["V"] for cell in cells]
            horizontal = [cell["H"] for cell in cells]
            table.write(f"{name:34s} {sum(vertical) / len(vertical):7.2f} {max(vertical):7.2f} "
                        f"{sum(horizontal) / len(horizontal):7.2f} {max(horizontal):7.2f} {inside:9d}\n")
        table.write(f"Overflow markers in the whole die: {len(markers)}\n")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_map.py  Static IR drop map of both rails
# ------------------------------------------------------------------------------
"""Usage: ir_map.py VDD_CSV VSS_CSV SUPPLY_V PNG TABLE

Reads the node voltages that the sign-off's drop analysis writes for each
rail, takes the worst drop in every 4 um square of the die, and draws both
rails side by side (VDD left, VSS right) on one colour scale from 0 to 3% of
the supply. The table lists the ten worst squares of each rail and the worst
node of every macro.
"""

import csv
import struct
import sys
import zlib

SQUARE_UM = 4.0
LIMIT_PCT = 3.0
SCALE = 3
GAP = 4


def read_drops(path, rail, supply):
    drops = {}
    macros = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: not a voltage table")
        for row in rows:
            if len(row) != 6:
                raise ValueError(f"{path}: cannot read line {row}")
            name, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            drop = supply - volts if rail == "VDD" else volts
            square = (int(x // SQUARE_UM), int(y // SQUARE_UM))
            drops[square] = max(drops.get(square, 0.0), drop)
            if "u_macro" in name and "u_macro_" not in name:
                macros[name] = max(macros.get(name, 0.0), drop)
    if not drops:
        raise ValueError(f"{path}: no nodes")
    return drops, macros


def colour(share):
    """Blue at no drop through green and yellow to red at the limit."""
    t = max(0.0, min(1.0, share))
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = bytearray()
    for row in range(height - 1, -1, -1):
        line = bytearray()
        for column in range(width):
            line += bytes(pixels[row][column]) * SCALE
        for _ in range(SCALE):
            rows += b"\x00" + line

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b""))


def main(vdd_path, vss_path, supply_text, png_path, table_path):
    supply = float(supply_text)
    rails = {"VDD": read_drops(vdd_path, "VDD", supply), "VSS": read_drops(vss_path, "VSS", supply)}
    columns = 1 + max(x for drops, _ in rails.values() for x, _ in drops)
    rows = 1 + max(y for drops, _ in rails.values() for _, y in drops)
    width = 2 * columns + GAP
    pixels = [[(255, 255, 255)] * width for _ in range(rows)]
    limit = supply * LIMIT_PCT / 100
    for offset, rail in ((0, "VDD"), (columns + GAP, "VSS")):
        for (x, y), drop in rails[rail][0].items():
            pixels[y][offset + x] = colour(drop / limit)
    write_png(png_path, width, rows, pixels)

    with open(table_path, "w") as table:
        table.write(f"# static drop by {SQUARE_UM:.0f} um square, supply {supply:.2f} V, limit {LIMIT_PCT:.1f}%\n")
        for rail, (drops, macros) in rails.items():
            worst = max(drops.values())
            table.write(f"\n{rail}  worst {1000 * worst:6.1f} mV  {100 * worst / supply:5.2f}%\n")
            table.write(f"{'x_um':>8} {'y_um':>8} {'drop_mV':>9}\n")
            for (x, y), drop in sorted(drops.items(), key=lambda item: -item[1])[:10]:
                table.write(f"{x * SQUARE_UM:8.0f} {y * SQUARE_UM:8.0f} {1000 * drop:9.1f}\n")
            table.write(f"{'macro':<64} {'drop_mV':>9}\n")
            for name, drop in sorted(macros.items(), key=lambda item: -item[1]):
                table.write(f"{name:<64} {1000 * drop:9.1f}\n")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL ir_map: {error}")

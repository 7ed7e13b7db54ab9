#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coef_gen_check.py  Check dumped coefficient sets against the model
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import aaf_model as model  # noqa: E402

UNITY = (model.UNITY_FACTOR, model.UNITY_FACTOR)


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def read_dump(path):
    """Events in dump order, and the popped sets of each frame."""
    events = []
    vertical = {}
    horizontal = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], [int(v) for v in fields[1:]]
        if kind == "V":
            vertical.setdefault(values[0], []).append(values[2:])
        elif kind == "H":
            horizontal.setdefault(values[0], []).append(values[2:])
        else:
            events.append((kind, values))
    return events, vertical, horizontal


def collect_maps(events):
    """Maps in order of arrival, and for each map reset the maps it drops."""
    maps = []
    current = None
    dropped = []
    for kind, values in events:
        if kind == "M":
            number, first, last, data = values
            point = (min(data & 0xFFF, model.UNITY_FACTOR),
                     min((data >> 12) & 0xFFF, model.UNITY_FACTOR))
            if first:
                if current is not None:
                    current.close()
                current = model.MapRecord(number)
                maps.append(current)
            elif current is None:
                continue
            current.add_point(point, last)
        elif kind == "Z":
            if current is not None:
                current.close()
            current = None
            dropped.append(len(maps))
    if current is not None:
        current.close()
    return maps, dropped


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Expected sets
# ----------------------------------------------------------------------------

def expected_sets(enabled, centre, words, factor_h, factor_v, pairs):
    vertical, horizontal = model.coefficient_sets(enabled, centre, words, factor_h, factor_v, pairs)
    shape = factor_h.shape
    vertical = [np.broadcast_to(c, shape) for c in vertical]
    horizontal = [np.broadcast_to(c, shape) for c in horizontal]
    recip_v, power_v = model.reciprocal(vertical[0] + 2 * sum(vertical[1:]))
    recip_hy, power_hy = model.reciprocal(horizontal[0] + 2 * sum(horizontal[1:]))
    recip_hc, power_hc = model.reciprocal(
        horizontal[0] + 2 * sum(horizontal[k] for k in range(2, pairs + 1, 2)))
    return (vertical, recip_v, power_v - 10,
            horizontal, recip_hy, power_hy - 10, recip_hc, power_hc - 10)


def compare_frame(index, width, expected, got_v, got_h, pairs, limit=5):
    vertical, recip_v, shift_v, horizontal, recip_hy, shift_hy, recip_hc, shift_hc = expected
    mismatches = 0
    for position, (coef, recip, shift) in enumerate(got_v):
        y, x = divmod(position, width)
        got = ([signed(coef >> (14 * k), 14) for k in range(5)], recip, shift)
        want = ([int(vertical[k][y, x]) for k in range(5)], int(recip_v[y, x]), int(shift_v[y, x]))
        if got != want:
            if mismatches < limit:
                print(f"frame {index} vertical ({x},{y}): got {got}, want {want}")
            mismatches += 1
    for position, (coef, recip_y, shift_y, recip_c, shift_c) in enumerate(got_h):
        y, x = divmod(position, width)
        got = ([signed(coef >> (14 * k), 14) for k in range(pairs + 1)],
               recip_y, shift_y, recip_c, shift_c)
        want = ([int(horizontal[k][y, x]) for k in range(pairs + 1)],
                int(recip_hy[y, x]), int(shift_hy[y, x]), int(recip_hc[y, x]), int(shift_hc[y, x]))
        if got != want:
            if mismatches < limit:
                print(f"frame {index} horizontal ({x},{y}): got {got}, want {want}")
            mismatches += 1
    return mismatches


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def check(path, luma_taps):
    pairs = (luma_taps - 1) // 2
    events, got_v, got_h = read_dump(path)
    maps, dropped = collect_maps(events)
    cut = {values[0] for kind, values in events if kind == "X"}
    lost = {values[0] for kind, values in events if kind == "Z"}

    words = np.zeros(model.KERNEL_WORDS, dtype=np.int64)
    centre = 0
    last = UNITY
    known = True
    head = 0
    resets = iter(dropped)
    errors = 0
    checked = 0

    for kind, values in events:
        if kind == "K":
            words[values[0]] = values[1]
        elif kind == "C":
            centre = values[0]
        elif kind == "X":
            last, known = UNITY, True
        elif kind == "Z":
            head = max(head, next(resets))
        elif kind == "F":
            index, number, width, height, rows, enabled = values

            # pairing by number
            chosen = None
            while head < len(maps):
                distance = (number - maps[head].number) % 8
                if distance == 0:
                    chosen = maps[head]
                    head += 1
                    break
                if distance > 4:
                    break
                head += 1
            if index in cut:
                continue

            total = width * rows
            count_v = len(got_v.get(index, []))
            count_h = len(got_h.get(index, []))
            if count_v != total or count_h != total:
                print(f"frame {index}: {count_v} vertical and {count_h} horizontal sets, "
                      f"expected {total}")
                errors += 1
            if index in lost:
                known = False
                print(f"frame {index}: map reset, {count_v} sets counted only")
                continue

            if chosen is not None:
                table = chosen.rows_for(width, height, rows)
                factor_h, factor_v = model.frame_factors(table, width, rows)
                last, known = (int(factor_h[-1, -1]), int(factor_v[-1, -1])), True
            elif known:
                factor_h = np.full((rows, width), last[0], dtype=np.int64)
                factor_v = np.full((rows, width), last[1], dtype=np.int64)
            else:
                print(f"frame {index}: constant factors unknown after a map reset")
                continue

            expected = expected_sets(bool(enabled), centre, words, factor_h, factor_v, pairs)
            mismatches = compare_frame(index, width, expected, got_v.get(index, []),
                                       got_h.get(index, []), pairs)
            source = "map" if chosen is not None else "constant factors"
            print(f"frame {index}: {source}, {width}x{rows}, {mismatches} mismatches")
            errors += mismatches
            checked += count_v + count_h

    print(f"{checked} sets checked, {errors} errors")
    return errors == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--luma-taps", type=int, default=11)
    args = parser.parse_args()
    sys.exit(0 if check(args.dump, args.luma_taps) else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# video_input_check.py  Stimulus and column check for the video input bench
# ----------------------------------------------------------------------------

import argparse
import random
import sys

CONFIG = 1 << 23


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, seed):
        self.beats = []
        self.rng = random.Random(seed)
        self.gap_mode = None

    def beat(self, data, user=0, last=0, gap=0):
        if self.gap_mode:
            gap += self.gap_mode(self)
        self.beats.append((gap, data, user, last))

    def config(self, address, value, gap=0):
        self.beat(CONFIG | (address << 16) | (value & 0xFFFF), gap=gap)

    def pixel(self, frame, x, y):
        luma = (x * 7 + y * 131 + frame * 17) & 0x3FF
        chroma = (x * 3 + y * 29 + frame * 251 + 512) & 0x3FF
        return (chroma << 10) | luma

    def line(self, frame, y, length, width, first=False):
        for x in range(length):
            last = int(x == length - 1 and length <= width)
            data = self.pixel(frame, x, y)
            if first and x == 0:
                data |= (frame & 7) << 20
            self.beat(data, user=int(first and x == 0), last=last)
        if length > width:
            # tlast on the last beat of a long line
            gap, data, user, _ = self.beats[-1]
            self.beats[-1] = (gap, data, user, 1)

    def write(self, path):
        with open(path, "w") as handle:
            for gap, data, user, last in self.beats:
                handle.write(f"{gap} {data:06x} {user} {last}\n")


def scenario_full(stream):
    stream.config(1, 16)
    for frame in range(2):
        for y in range(16):
            stream.line(frame, y, 3840, 3840, first=(y == 0))


def scenario_gaps(stream):
    stream.config(0, 48)
    stream.config(1, 16)
    rng = stream.rng

    def word_gap(s):
        count = len(s.beats)
        column = count % 48
        if column in (11, 12, 0, 1, 23, 24) and rng.random() < 0.5:
            return rng.choice([1, 2, 3, 5, 13, 40, 82])
        return 0

    stream.gap_mode = word_gap
    for frame in range(2):
        for y in range(16):
            stream.line(frame, y, 48, 48, first=(y == 0))
    stream.gap_mode = None
    for y in range(16):
        stream.line(2, y, 48, 48, first=(y == 0))
        gap, data, user, last = stream.beats[-48]
        stream.beats[-48] = (gap + 80, data, user, last)


def scenario_errors(stream):
    rng = stream.rng
    frame = 0
    for width in (16, 26, 28, 38, 50, 62):
        stream.config(0, width)
        stream.config(1, 16 + rng.randrange(6))
        height = 16 + rng.randrange(6)
        # Short and long lines
        for y in range(rng.randrange(8, height)):
            kind = rng.random()
            if kind < 0.2:
                length = rng.randrange(1, width)
            elif kind < 0.4:
                length = width + rng.randrange(1, 9)
            else:
                length = width
            stream.line(frame, y, length, width, first=(y == 0))
        # Early start of frame mid-line, at a line start or in a long line
        ending = rng.choice(["mid", "start", "long", "config"])
        if ending == "mid":
            stream.line(frame, 99, rng.randrange(1, width), width + 99)
            stream.beats[-1] = stream.beats[-1][:3] + (0,)
        elif ending == "long":
            stream.line(frame, 98, width + 3, width + 99)
            stream.beats[-1] = stream.beats[-1][:3] + (0,)
        elif ending == "config":
            stream.line(frame, 97, rng.randrange(1, width), width + 99)
            stream.beats[-1] = stream.beats[-1][:3] + (0,)
            stream.config(3, 0)
        frame += 1
        # Tiny frames ended after one to five lines
        for lines in (1, 2, 3, 5):
            for y in range(lines):
                stream.line(frame, y, width, width, first=(y == 0))
            frame += 1
        # Beats outside a frame
        for y in range(2):
            stream.line(frame, y, 5, 5)
        stream.config(1, 16)
        for y in range(16):
            stream.line(frame, y, width, width, first=(y == 0))
        frame += 1
        # Outside a frame again, then the kernel
        stream.line(frame, 0, 4, 4)
    stream.config(2, 1)
    stream.config(3, 0)
    for index in range(64):
        stream.config(4, rng.randrange(-4096, 4096))
    stream.config(3, 60)
    for index in range(6):
        stream.config(4, rng.randrange(-4096, 4096))
    stream.config(0, 5000)
    stream.config(1, 3)
    for y in range(16):
        stream.line(frame, y, 3840, 3840, first=(y == 0))


SCENARIOS = {
    "full": scenario_full,
    "gaps": scenario_gaps,
    "errors": scenario_errors,
}


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def reference(beats):
    width, height = 3840, 2160
    enable, k0, index, prev = 0, 0, 0, 0
    kernel_writes = []
    frames = []
    frame = None
    line = []
    skipping = False

    def end_frame():
        nonlocal frame, line
        if line:
            line = line + [line[-1]] * (frame["width"] - len(line))
            frame["rows"].append(line)
            line = []
        frames.append(frame)
        frame = None

    for cycle, data, user, last in beats:
        if data & CONFIG:
            if frame is not None:
                end_frame()
            address = (data >> 16) & 0x7F
            value = data & 0xFFFF
            if address == 0:
                width = clamp(value, 16, 3840) & ~1
            elif address == 1:
                height = clamp(value, 16, 2160)
            elif address == 2:
                enable = value & 1
            elif address == 3:
                index = value & 63
            elif address == 4:
                sample = value & 0x3FFF
                if index == 0:
                    k0 = sample
                else:
                    kernel_writes.append((index - 1, (sample << 14) | prev))
                if index == 63:
                    kernel_writes.append((63, sample))
                prev = sample
                index = (index + 1) & 63
            continue
        pixel = data & 0xFFFFF
        if frame is not None and user:
            end_frame()
            skipping = False
        if frame is None:
            if not user:
                continue
            k0_signed = k0 - (1 << 14) if k0 & (1 << 13) else k0
            frame = {"number": (data >> 20) & 7, "width": width, "height": height,
                     "enable": enable, "k0": k0_signed, "rows": [], "inputs": []}
            line = []
            skipping = False
        if skipping:
            if last:
                skipping = False
            continue
        line.append(pixel)
        frame["inputs"].append(cycle)
        if len(line) == frame["width"]:
            frame["rows"].append(line)
            line = []
            skipping = not last
        elif last:
            frame["rows"].append(line + [line[-1]] * (frame["width"] - len(line)))
            line = []
        if len(frame["rows"]) == frame["height"]:
            frames.append(frame)
            frame = None
            skipping = False
    if frame is not None:
        frames.append(dict(frame, open=True))
    return frames, kernel_writes


def expected_columns(frame):
    rows = frame["rows"]
    height = len(rows)
    width = frame["width"]
    for y in range(height):
        for x in range(width):
            window = [rows[clamp(y + m - 4, 0, height - 1)][x] for m in range(9)]
            luma = 0
            chroma = 0
            for m, value in enumerate(window):
                luma |= (value & 0x3FF) << (10 * m)
                chroma |= (value >> 10) << (10 * m)
            yield (x, y, luma, chroma, int(x == 0), int(x == width - 1),
                   int(x == 0 and y == 0), int(x == width - 1 and y == height - 1))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_dump(path):
    records = {"A": [], "C": [], "K": [], "S": [], "R": [], "X": []}
    end = None
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            kind, cycle = fields[0], int(fields[1])
            if kind == "A":
                records["A"].append((cycle, int(fields[2], 16), int(fields[3]), int(fields[4])))
            elif kind == "C":
                records["C"].append((cycle, int(fields[2], 16), int(fields[3], 16),
                                     *map(int, fields[4:9])))
            elif kind == "K":
                records["K"].append((cycle, int(fields[2]), int(fields[3], 16)))
            elif kind == "S":
                records["S"].append(tuple(map(int, fields[1:7])))
            elif kind == "R":
                records["R"].append((cycle, int(fields[2])))
            elif kind == "X":
                records["X"].append(cycle)
            elif kind == "E":
                end = tuple(map(int, fields[1:4]))
    return records, end


def check_segment(records, label, cut):
    """Check one stretch between core resets; cut marks a stretch ended by a reset."""
    beats, columns = records["A"], records["C"]
    kernel = [(address, data) for _, address, data in records["K"]]
    frames, kernel_expected = reference(beats)
    errors = 0
    if kernel != kernel_expected:
        print(f"{label}: kernel writes differ, {len(kernel)} against {len(kernel_expected)}")
        errors += 1
    if cut and frames and frames[-1].get("open") and len(records["S"]) == len(frames) - 1:
        # Beats still waiting in the port when the reset came are lost
        frames.pop()
    if len(records["S"]) != len(frames):
        print(f"{label}: {len(records['S'])} frame starts against {len(frames)} frames")
        errors += 1
    for start, frame in zip(records["S"], frames):
        got = start[1:6]
        want = (frame["number"], frame["width"], frame["height"], frame["enable"], frame["k0"])
        if got != want:
            print(f"{label}: frame start {got} against {want}")
            errors += 1
    closed = [frame for frame in frames if not frame.get("open")]
    rows_got = [rows for _, rows in records["R"]]
    if rows_got != [len(frame["rows"]) for frame in closed]:
        print(f"{label}: frame rows {rows_got} against {[len(f['rows']) for f in closed]}")
        errors += 1

    position = 0
    latency_max = 0
    for number, frame in enumerate(frames):
        issue = {}
        expected = list(expected_columns(frame))
        if frame.get("open"):
            # Only rows with all their input rows received are known
            known = (len(frame["rows"]) - 4) * frame["width"]
            expected = expected[:max(known, 0)]
            if not cut:
                print(f"{label}: frame {number} never ended")
                errors += 1
        for x, y, luma, chroma, *tags in expected:
            if position >= len(columns):
                if cut:
                    break
                print(f"{label}: frame {number} columns end at ({x}, {y})")
                return errors + 1, latency_max, closed
            cycle, got_luma, got_chroma, *got_tags = columns[position]
            set_index = got_tags.pop()
            if frame.get("open"):
                tags[3] = got_tags[3]
            if (got_luma, got_chroma, got_tags) != (luma, chroma, tags) or set_index != position:
                if errors < 10:
                    print(f"{label}: frame {number} column ({x}, {y}) at cycle {cycle}: "
                          f"got {got_luma:023x} {got_chroma:023x} {got_tags} set {set_index}, "
                          f"want {luma:023x} {chroma:023x} {tags} set {position}")
                errors += 1
            # A column is logged in the clock after its issue edge
            issue[(x, y)] = cycle - 1
            position += 1
        width = frame["width"]
        inputs = frame["inputs"]
        complete = not frame.get("open") and len(issue) == len(expected)
        if complete and len(inputs) == width * len(frame["rows"]):
            for y in range(len(frame["rows"]) - 4):
                for x in range(width):
                    latency = issue[(x, y)] - inputs[(y + 4) * width + x]
                    latency_max = max(latency_max, latency)
    extra = len(columns) - position
    if extra and not (cut and frames and frames[-1].get("open") and extra <= frames[-1]["width"]):
        print(f"{label}: {extra} columns beyond the expected ones")
        errors += 1
    print(f"{label}: frames {len(closed)}, columns {position}, kernel writes {len(kernel)}, "
          f"issue latency max {latency_max}")
    return errors, latency_max, closed


def check(dump_path, full_rate):
    records, end = read_dump(dump_path)
    if end is None:
        print("no end record")
        return 1
    errors = 0
    if end[2]:
        print(f"bench reported {end[2]} assertion errors")
        errors += end[2]

    # A beat taken on the first edge of a reset is discarded, and columns
    # logged up to the next edge were issued before the reset.
    bounds = [-1] + records["X"] + [end[0] + 1]
    for number in range(len(bounds) - 1):
        low, high = bounds[number], bounds[number + 1]
        segment = {
            "A": [r for r in records["A"] if low < r[0] < high],
            "C": [r for r in records["C"] if low + 1 < r[0] <= high + 1],
            "K": [r for r in records["K"] if low + 1 < r[0] <= high + 1],
            "S": [r for r in records["S"] if low + 1 < r[0] <= high + 1],
            "R": [r for r in records["R"] if low + 1 < r[0] <= high + 1],
        }
        cut = number < len(bounds) - 2
        found, latency_max, closed = check_segment(segment, f"segment {number}", cut)
        errors += found
        if full_rate:
            # The first two beats of a frame that follows a drain wait in the port
            for index, frame in enumerate(closed):
                inputs = frame["inputs"][0 if index == 0 else 2:]
                span = inputs[-1] - inputs[0] + 1
                print(f"frame {index}: {len(inputs)} beats in {span} clocks "
                      f"({len(inputs) / span:.6f} per clock)")
                if span != len(inputs):
                    errors += 1
            if latency_max != 1:
                errors += 1
    print("PASS" if errors == 0 else f"FAIL ({errors})")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("scenario", choices=SCENARIOS)
    gen.add_argument("output")
    gen.add_argument("--seed", type=int, default=1)
    chk = sub.add_parser("check")
    chk.add_argument("dump")
    chk.add_argument("--full-rate", action="store_true")
    args = parser.parse_args()
    if args.command == "gen":
        stream = Stream(args.seed)
        SCENARIOS[args.scenario](stream)
        stream.write(args.output)
        return 0
    return check(args.dump, args.full_rate)


if __name__ == "__main__":
    sys.exit(main())

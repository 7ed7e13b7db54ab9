#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# aaf_model.py  Bit-exact reference model of the prefilter
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WIDTH_RESET = 3840
HEIGHT_RESET = 2160
WIDTH_MIN = 16
HEIGHT_MIN = 16
UNITY_FACTOR = 0x800
ROW_POINTS_MAX = 256
KERNEL_WORDS = 64
PASS_THROUGH_CENTRE = 4096
SUM_FLOOR = 1024

REG_WIDTH = 0x00
REG_HEIGHT = 0x01
REG_KERNEL_CONTROL = 0x02
REG_KERNEL_INDEX = 0x03
REG_KERNEL_DATA = 0x04


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed14(value):
    return ((np.asarray(value, dtype=np.int64) & 0x3FFF) ^ 0x2000) - 0x2000


def interpolate_factor(p00, p10, p01, p11, fx, fy):
    """Bilinear factor from P(i,j), P(i+1,j), P(i,j+1), P(i+1,j+1)."""
    p00, p10, p01, p11, fx, fy = (np.asarray(v, dtype=np.int64)
                                  for v in (p00, p10, p01, p11, fx, fy))
    left = p00 * (16 - fy) + p01 * fy
    right = p10 * (16 - fy) + p11 * fy
    return (left * (16 - fx) + right * fx + 128) >> 8


def kernel_coefficient(words, offset, factor):
    """Coefficient of tap offset k >= 1 at factor b."""
    words = np.asarray(words, dtype=np.int64)
    argument = offset * np.asarray(factor, dtype=np.int64)
    segment = np.minimum(argument >> 6, KERNEL_WORDS - 1)
    fraction = argument & 63
    word = words[segment]
    low = signed14(word)
    high = signed14(word >> 14)
    coefficient = low + (((high - low) * fraction) >> 6)
    return np.where(argument >= 4096, 0, coefficient)


def reciprocal(total):
    """Return (R, p) for a coefficient sum, with R = floor(2^(p+16) / S)."""
    limited = np.maximum(np.asarray(total, dtype=np.int64), SUM_FLOOR)
    power = np.full(limited.shape, 10, dtype=np.int64)
    for bit in range(11, 18):
        power += limited >= (1 << bit)
    recip = np.left_shift(np.int64(1), power + 16) // limited
    return recip, power


def vertical_result(coefficients, window, recip, power):
    """Signed Q12.4 vertical result from nine rows, window[4] = row y."""
    window = [np.asarray(row, dtype=np.int64) for row in window]
    acc = coefficients[0] * window[4]
    for k in range(1, 5):
        acc = acc + coefficients[k] * (window[4 - k] + window[4 + k])
    return np.clip((acc * recip) >> (power + 12), -32768, 32767)


def output_value(acc, recip, power):
    """Round half up and clip a horizontal sum to a 10-bit sample."""
    acc = np.asarray(acc, dtype=np.int64)
    rounding = np.left_shift(np.int64(1), power + 19)
    return np.clip((acc * recip + rounding) >> (power + 20), 0, 1023)


# ----------------------------------------------------------------------------
# Frame filter
# ----------------------------------------------------------------------------

def coefficient_sets(enabled, centre, words, factor_h, factor_v, pairs):
    shape = np.shape(factor_h)
    if enabled:
        first = np.full(shape, int(signed14(centre)), dtype=np.int64)
        vertical = [first] + [kernel_coefficient(words, k, factor_v) for k in range(1, 5)]
        horizontal = [first] + [kernel_coefficient(words, k, factor_h)
                                for k in range(1, pairs + 1)]
    else:
        first = np.full(shape, PASS_THROUGH_CENTRE, dtype=np.int64)
        zero = np.zeros(shape, dtype=np.int64)
        vertical = [first] + [zero] * 4
        horizontal = [first] + [zero] * pairs
    return vertical, horizontal


def filter_frame(pixels, factor_h, factor_v, enabled, centre, words, luma_taps=9):
    """Filter one frame of 20-bit video words, shape (lines, width)."""
    pixels = np.asarray(pixels, dtype=np.int64)
    height, width = pixels.shape
    pairs = (luma_taps - 1) // 2
    vertical, horizontal = coefficient_sets(enabled, centre, words, factor_h, factor_v, pairs)

    # normalization
    recip_v, power_v = reciprocal(vertical[0] + 2 * sum(vertical[1:]))
    recip_hy, power_hy = reciprocal(horizontal[0] + 2 * sum(horizontal[1:]))
    chroma_sum = horizontal[0] + 2 * sum(horizontal[k] for k in range(2, pairs + 1, 2))
    recip_hc, power_hc = reciprocal(chroma_sum)

    # vertical pass
    rows = np.arange(height)
    luma = pixels & 0x3FF
    chroma = (pixels >> 10) & 0x3FF
    window_rows = [np.clip(rows + m, 0, height - 1) for m in range(-4, 5)]
    v_luma = vertical_result(vertical, [luma[r, :] for r in window_rows], recip_v, power_v)
    v_chroma = vertical_result(vertical, [chroma[r, :] for r in window_rows], recip_v, power_v)

    # horizontal pass
    columns = np.arange(width)
    parity = columns & 1

    def luma_column(m):
        return np.clip(columns + m, 0, width - 1)

    def chroma_column(m):
        column = columns + m
        column = np.where(column < 0, parity, column)
        return np.where(column > width - 1, width - 2 + parity, column)

    acc_y = horizontal[0] * v_luma
    for k in range(1, pairs + 1):
        acc_y = acc_y + horizontal[k] * (v_luma[:, luma_column(-k)] + v_luma[:, luma_column(k)])
    acc_c = horizontal[0] * v_chroma
    for k in range(2, pairs + 1, 2):
        acc_c = acc_c + horizontal[k] * (v_chroma[:, chroma_column(-k)]
                                         + v_chroma[:, chroma_column(k)])

    out_y = output_value(acc_y, recip_hy, power_hy)
    out_c = output_value(acc_c, recip_hc, power_hc)
    return (out_c << 10) | out_y


def frame_factors(rows, width, height):
    """Per-pixel (bh, bv) from a map's rows of (bh, bv) points."""
    row_count = ((height - 1) >> 4) + 2
    point_count = ((width - 1) >> 4) + 2
    table = np.zeros((2, row_count, point_count), dtype=np.int64)
    for j in range(row_count):
        row = rows[min(j, len(rows) - 1)]
        for i in range(point_count):
            table[:, j, i] = row[min(i, len(row) - 1)]

    x = np.arange(width)
    y = np.arange(height)
    i = (x >> 4)[None, :]
    j = (y >> 4)[:, None]
    fx = (x & 15)[None, :]
    fy = (y & 15)[:, None]
    factors = []
    for plane in table:
        factors.append(interpolate_factor(plane[j, i], plane[j, i + 1],
                                          plane[j + 1, i], plane[j + 1, i + 1], fx, fy))
    return factors[0], factors[1]


# ----------------------------------------------------------------------------
# Stream state
# ----------------------------------------------------------------------------

@dataclass
class MapRecord:
    number: int
    rows: list = field(default_factory=list)
    current: list = field(default_factory=list)
    closed: bool = False

    def add_point(self, point, last):
        if len(self.current) < ROW_POINTS_MAX:
            self.current.append(point)
        if last:
            self.rows.append(self.current)
            self.current = []

    def close(self):
        if self.current:
            self.rows.append(self.current)
            self.current = []
        self.closed = True

    def rows_for(self, width, height, lines):
        """Rows that a frame of the given size uses, or None while still arriving."""
        limit = -(-height // 16) + 1
        needed = min(((lines - 1) >> 4) + 2, limit)
        if len(self.rows) < needed and not self.closed:
            return None
        return self.rows[:limit]


@dataclass
class FrameRecord:
    number: int
    width: int
    height: int
    enabled: bool
    centre: int
    words: np.ndarray
    segment: int
    factors_reset: bool
    lines: list = field(default_factory=list)
    current: list = field(default_factory=list)
    ended: bool = False
    paired: bool = False
    map: MapRecord = None
    status: str = "exact"
    data: np.ndarray = None

    @property
    def lines_received(self):
        return len(self.lines)

    def expected_beats(self):
        return self.lines_received * self.width if self.ended else None


class AafModel:
    """Reference model driven by input, map and reset events."""

    def __init__(self, luma_taps=9):
        if luma_taps not in (9, 11, 13):
            raise ValueError("luma_taps must be 9, 11 or 13")
        self.luma_taps = luma_taps
        self.words = np.zeros(KERNEL_WORDS, dtype=np.int64)
        self.frames = []
        self.pending = deque()
        self.maps = deque()
        self.loading = None
        self.segment = 0
        self.factors_reset = False
        self._reset_core_state()

    def _reset_core_state(self):
        self.width = WIDTH_RESET
        self.height = HEIGHT_RESET
        self.enabled = False
        self.centre = 0
        self.index = 0
        self.previous = 0
        self.frame = None
        self.dropping = False

    # configuration
    def _write_register(self, address, data):
        if address == REG_WIDTH:
            self.width = min(max(data, WIDTH_MIN), WIDTH_RESET) & ~1
        elif address == REG_HEIGHT:
            self.height = min(max(data, HEIGHT_MIN), HEIGHT_RESET)
        elif address == REG_KERNEL_CONTROL:
            self.enabled = bool(data & 1)
        elif address == REG_KERNEL_INDEX:
            self.index = data & 63
        elif address == REG_KERNEL_DATA:
            sample = data & 0x3FFF
            if self.index == 0:
                self.centre = sample
            else:
                self.words[self.index - 1] = (sample << 14) | self.previous
            if self.index == 63:
                self.words[63] = sample
            self.previous = sample
            self.index = (self.index + 1) % 64

    # video
    def video(self, tdata, tuser, tlast):
        if tdata & 0x800000:
            if self.frame is not None:
                self._end_frame()
            self._write_register((tdata >> 16) & 0x7F, tdata & 0xFFFF)
            return

        if tuser:
            if self.frame is not None:
                self._end_frame()
            self._start_frame((tdata >> 20) & 7)
            self._add_pixel(tdata, tlast)
            return

        if self.frame is None:
            return
        if self.dropping:
            self.dropping = not tlast
            return
        self._add_pixel(tdata, tlast)

    def _start_frame(self, number):
        self.frame = FrameRecord(number, self.width, self.height, self.enabled,
                                 self.centre, self.words.copy(), self.segment,
                                 self.factors_reset)
        self.factors_reset = False
        self.frames.append(self.frame)
        self.pending.append(self.frame)
        self._pair()

    def _add_pixel(self, tdata, tlast):
        frame = self.frame
        frame.current.append(tdata & 0xFFFFF)
        if tlast:
            self._complete_line()
        elif len(frame.current) == frame.width:
            self._complete_line()
            self.dropping = self.frame is not None

    def _complete_line(self):
        frame = self.frame
        line = frame.current + [frame.current[-1]] * (frame.width - len(frame.current))
        frame.lines.append(line)
        frame.current = []
        if frame.lines_received == frame.height:
            self._end_frame()

    def _end_frame(self):
        if self.frame.current:
            self._complete_line()
            if self.frame is None:
                return
        self.frame.ended = True
        self.frame = None
        self.dropping = False

    # maps
    def map(self, tid, tdata, tuser, tlast):
        point = (min(tdata & 0xFFF, UNITY_FACTOR), min((tdata >> 12) & 0xFFF, UNITY_FACTOR))
        if tuser:
            if self.loading is not None:
                self.loading.close()
            self.loading = MapRecord(tid & 7)
            self.maps.append(self.loading)
        elif self.loading is None:
            return
        self.loading.add_point(point, tlast)
        self._pair()

    def _pair(self):
        while self.pending and self.maps:
            frame = self.pending[0]
            head = self.maps[0]
            distance = (frame.number - head.number) % 8
            if distance == 0:
                frame.map = head
                self.maps.popleft()
            elif distance <= 4:
                self.maps.popleft()
                continue
            frame.paired = True
            self.pending.popleft()

    # resets
    def _busy_frames(self, outputs_seen):
        """Frames of this segment whose input or output is not finished."""
        frames = [f for f in self.frames if f.segment == self.segment and f.status != "cut"]
        if outputs_seen is None:
            return [f for f in frames if not f.ended]
        busy = []
        total = 0
        for frame in frames:
            expected = frame.expected_beats()
            if expected is None or total + expected > outputs_seen:
                busy.append(frame)
            if expected is not None:
                total += expected
        return busy

    def reset(self, kind, outputs_seen=None):
        """Apply a reset. outputs_seen counts output beats since the last core reset."""
        busy = self._busy_frames(outputs_seen)
        if kind == "core":
            for frame in busy:
                frame.status = "cut"
                if frame in self.pending:
                    self.pending.remove(frame)
            self._reset_core_state()
            self.segment += 1
            self.factors_reset = True
        elif kind == "map":
            if self.loading is not None and not self.loading.closed:
                self.loading.close()
            self.loading = None
            self.maps.clear()
            for frame in busy:
                if frame in self.pending:
                    self.pending.remove(frame)
                    frame.paired = True
                elif frame.map is not None and frame.status == "exact":
                    frame.status = "map_lost"
        else:
            raise ValueError(f"unknown reset {kind}")

    # results
    def finish(self):
        """Compute every frame's output in order and return the frame list."""
        last = (UNITY_FACTOR, UNITY_FACTOR)
        known = True
        for frame in self.frames:
            if frame.factors_reset:
                last = (UNITY_FACTOR, UNITY_FACTOR)
                known = True
            if frame.status == "cut":
                continue

            complete = frame.ended and frame.paired
            rows = None
            if complete and frame.map is not None:
                rows = frame.map.rows_for(frame.width, frame.height, frame.lines_received)
                complete = rows is not None
            if not complete:
                if frame.status == "exact":
                    frame.status = "incomplete"
                continue

            height = frame.lines_received
            if rows is not None:
                factor_h, factor_v = frame_factors(rows, frame.width, height)
                if frame.status == "map_lost":
                    known = False
                else:
                    last = (int(factor_h[-1, -1]), int(factor_v[-1, -1]))
                    known = True
            else:
                factor_h = np.full((height, frame.width), last[0], dtype=np.int64)
                factor_v = np.full((height, frame.width), last[1], dtype=np.int64)
                if not known and frame.status == "exact":
                    frame.status = "map_lost"

            frame.data = filter_frame(np.array(frame.lines, dtype=np.int64), factor_h,
                                      factor_v, frame.enabled, frame.centre, frame.words,
                                      self.luma_taps)
        return self.frames


def run(events, luma_taps=9):
    """Run a list of ('in', d, u, l), ('map', id, d, u, l), ('reset', kind) events."""
    model = AafModel(luma_taps)
    for event in events:
        if event[0] == "in":
            model.video(*event[1:])
        elif event[0] == "map":
            model.map(*event[1:])
        elif event[0] == "reset":
            model.reset(*event[1:])
    return model.finish()


def frame_beats(data):
    """Output beats (tdata, tuser, tlast) of one frame's data array."""
    height, width = data.shape
    return [(int(data[y, x]), int(x == 0 and y == 0), int(x == width - 1))
            for y in range(height) for x in range(width)]


# ----------------------------------------------------------------------------
# Dump comparison
# ----------------------------------------------------------------------------

DUMP_LINE = re.compile(r"DUMP\s+(IN|MAP|OUT|RESET)\s+(.*)")


def parse_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def _input_value(text, number):
    value = parse_value(text)
    if value is None:
        raise ValueError(f"dump line {number}: input beat {text} is not a number")
    return value


def compare_dump(lines, luma_taps=9, out=sys.stdout):
    """Compare DUMP OUT lines with the model and count frames by outcome."""
    model = AafModel(luma_taps)
    segments = [[]]
    outputs_seen = 0
    after_core_reset = False

    for number, text in enumerate(lines, 1):
        match = DUMP_LINE.search(text)
        if not match:
            continue
        kind, fields = match.group(1), match.group(2).split()
        if kind == "RESET":
            model.reset(fields[0], outputs_seen)
            if fields[0] == "core":
                segments.append([])
                outputs_seen = 0
                after_core_reset = True
        elif kind == "IN":
            model.video(_input_value(fields[0], number), int(fields[1]), int(fields[2]))
        elif kind == "MAP":
            model.map(int(fields[0]), _input_value(fields[1], number), int(fields[2]),
                      int(fields[3]))
        else:
            beat = (parse_value(fields[0]), int(fields[1]), int(fields[2]), number)
            if beat[1]:
                after_core_reset = False
                segments[-1].append([beat])
                outputs_seen += 1
            elif after_core_reset and len(segments) > 1 and segments[-2]:
                segments[-2][-1].append(beat)
            elif segments[-1]:
                segments[-1][-1].append(beat)
                outputs_seen += 1
            else:
                segments[-1].append([beat])
                outputs_seen += 1

    frames = model.finish()
    passed = failed = uncomparable = 0
    first_report = []

    def report(message):
        if not first_report:
            first_report.append(message)
            print(f"MISMATCH {message}", file=out)

    ordinal = 0
    for segment, dumped in enumerate(segments):
        expected = [f for f in frames if f.segment == segment]
        for index in range(max(len(expected), len(dumped))):
            frame = expected[index] if index < len(expected) else None
            beats = dumped[index] if index < len(dumped) else None
            label = f"frame {ordinal}"
            ordinal += 1
            if frame is None:
                failed += 1
                report(f"{label}: output frame not expected (dump line {beats[0][3]})")
                continue
            label += f" (number {frame.number}, {frame.width}x{frame.lines_received})"
            if frame.status == "cut" or frame.status == "incomplete":
                if beats is not None and not _matches(frame, beats, prefix=True,
                                                      report=report, label=label):
                    failed += 1
                else:
                    uncomparable += 1
                continue
            if beats is None:
                failed += 1
                report(f"{label}: no output")
                continue
            shape_only = frame.status == "map_lost"
            if _matches(frame, beats, prefix=False, report=report, label=label,
                        shape_only=shape_only):
                if shape_only:
                    uncomparable += 1
                else:
                    passed += 1
            else:
                failed += 1
    return passed, failed, uncomparable


def _matches(frame, beats, prefix, report, label, shape_only=False):
    width = frame.width
    count = frame.lines_received * width
    if len(beats) > count or (not prefix and len(beats) < count):
        report(f"{label}: {len(beats)} beats, expected {count}")
        return False
    data = frame.data
    for position, (value, tuser, tlast, line) in enumerate(beats):
        y, x = divmod(position, width)
        want_user = int(position == 0)
        want_last = int(x == width - 1)
        if tuser != want_user or tlast != want_last:
            report(f"{label} pixel ({x},{y}): tuser/tlast {tuser}{tlast}, "
                   f"expected {want_user}{want_last} (dump line {line})")
            return False
        if shape_only or data is None:
            continue
        want = int(data[y, x])
        if value != want:
            got = "unknown" if value is None else f"{value:06x}"
            report(f"{label} pixel ({x},{y}): {got}, expected {want:06x} (dump line {line})")
            return False
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare a bench dump with the model.")
    parser.add_argument("dump", nargs="?", help="dump file (standard input if omitted)")
    parser.add_argument("--luma-taps", type=int, default=9)
    args = parser.parse_args(argv)

    if args.dump:
        with open(args.dump) as handle:
            lines = handle.readlines()
    else:
        lines = sys.stdin.readlines()

    passed, failed, uncomparable = compare_dump(lines, args.luma_taps)

    # A reset makes the cut frame depend on timing inside the block, so such frames
    # are counted apart and the exit status stays nonzero.
    if uncomparable:
        print(f"{uncomparable} frames not comparable (cut by a reset, lost their map, "
              f"or incomplete at the end of the dump)")
    print(f"{passed} passed, {failed} failed")
    if failed:
        return 1
    return 2 if uncomparable else 0


if __name__ == "__main__":
    sys.exit(main())

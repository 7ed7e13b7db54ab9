# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------

import math
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import aaf_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


# ----------------------------------------------------------------------------
# Stimulus builders
# ----------------------------------------------------------------------------

def config(address, data):
    return ("in", 0x800000 | (address << 16) | (data & 0xFFFF), 0, 0)


def kernel_events(samples):
    events = [config(model.REG_KERNEL_INDEX, 0)]
    events += [config(model.REG_KERNEL_DATA, sample & 0x3FFF) for sample in samples]
    return events


def map_events(number, rows, points, value):
    return [("map", number, value, int(i == 0 and j == 0), int(i == points - 1))
            for j in range(rows) for i in range(points)]


def frame_events(pixels, number=0):
    height, width = pixels.shape
    events = []
    for y in range(height):
        for x in range(width):
            data = int(pixels[y, x])
            first = x == 0 and y == 0
            if first:
                data |= number << 20
            events.append(("in", data, int(first), int(x == width - 1)))
    return events


def sized(width, height):
    return [config(model.REG_WIDTH, width), config(model.REG_HEIGHT, height)]


def grid(width, height):
    return -(-width // 16) + 1, -(-height // 16) + 1


# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

def test_pass_through_identity():
    rng = np.random.default_rng(7)
    width, height = 48, 20
    pixels = rng.integers(0, 1 << 20, (height, width))
    points, rows = grid(width, height)
    events = sized(width, height)
    events += map_events(5, rows, points, 0x2AB155)
    events += frame_events(pixels, number=5)
    frames = model.run(events)
    assert [f.status for f in frames] == ["exact"]
    assert np.array_equal(frames[0].data, pixels)


def test_line_rules_in_pass_through():
    width = 16
    points, rows = grid(width, 16)
    events = sized(width, 16) + map_events(0, rows, points, 0x800800)
    line0 = [("in", 0x000101 + n, int(n == 0), 0) for n in range(20)]
    line0.append(("in", 0x000200, 0, 1))
    line1 = [("in", 0x000300 + n, 0, int(n == 4)) for n in range(5)]
    partial = [("in", 0x000400 + n, 0, 0) for n in range(3)]
    restart = [("in", 0x100500, 1, 0)]
    frames = model.run(events + line0 + line1 + partial + restart)

    assert frames[0].status == "exact"
    expected = np.array([[0x101 + n for n in range(16)],
                         [0x300 + n for n in range(5)] + [0x304] * 11,
                         [0x400 + n for n in range(3)] + [0x402] * 13])
    assert np.array_equal(frames[0].data, expected)
    assert frames[1].number == 1
    assert frames[1].lines_received == 0


# ----------------------------------------------------------------------------
# Hand-computed 9-tap vertical and 11-tap horizontal case
# ----------------------------------------------------------------------------

def test_hand_computed_case():
    # At a factor of 0x200 every tap k lands on kernel word 8k with no fraction,
    # so the taps are exactly the samples at indices 0, 8, 16, 24, 32 and 40.
    samples = [0] * 64
    samples[0] = 1024
    samples[8] = 900
    samples[16] = 600
    samples[24] = 300
    samples[32] = 100
    samples[40] = -50

    width = height = 16
    luma = np.full((height, width), 200)
    chroma = np.full((height, width), 512)
    luma[8, 8] = 1000
    chroma[8, 8] = 912
    points, rows = grid(width, height)
    events = sized(width, height) + kernel_events(samples)
    events.append(config(model.REG_KERNEL_CONTROL, 1))
    events += map_events(0, rows, points, 0x200200)
    events += frame_events((chroma << 10) | luma)
    data = model.run(events, luma_taps=11)[0].data

    # sums 4824, 4724 and 2424 give R 55645, 56823 and 55370
    luma_out = {(8, 8): 237, (9, 8): 232, (10, 8): 222, (12, 8): 204, (13, 8): 198,
                (3, 8): 198, (8, 9): 232, (8, 12): 204, (9, 9): 228, (0, 0): 200}
    chroma_out = {(8, 8): 548, (9, 8): 512, (10, 8): 533, (12, 8): 515, (8, 9): 543,
                  (8, 12): 515, (0, 0): 512, (15, 15): 512}
    for (x, y), value in luma_out.items():
        assert data[y, x] & 0x3FF == value, (x, y)
    for (x, y), value in chroma_out.items():
        assert data[y, x] >> 10 == value, (x, y)


def test_hand_computed_sums():
    assert [int(v) for v in model.reciprocal(4824)] == [55645, 12]
    assert [int(v) for v in model.reciprocal(4724)] == [56823, 12]
    assert [int(v) for v in model.reciprocal(2424)] == [55370, 11]
    coefficients = [1024, 900, 600, 300, 100]
    column = [200, 200, 200, 200, 1000, 200, 200, 200, 200]
    assert int(model.vertical_result(coefficients, column, 55645, 12)) == 5916


# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

def test_output_clip():
    assert int(model.output_value(-(1 << 30), 1 << 16, 12)) == 0
    assert int(model.output_value(1 << 40, 1 << 16, 12)) == 1023
    assert int(model.output_value(1023 << 16, 1 << 16, 12)) == 1023
    assert int(model.output_value(-1, 1 << 16, 12)) == 0


def test_vertical_saturation():
    # sum 8191 - 2 * 7600 is below the floor, so S = 1024 and the gain is large
    coefficients = [8191, -1900, -1900, -1900, -1900]
    recip, power = model.reciprocal(8191 - 2 * 7600)
    assert (int(recip), int(power)) == (1 << 16, 10)
    bright = [0, 0, 0, 0, 1023, 0, 0, 0, 0]
    dark = [1023, 1023, 1023, 1023, 0, 1023, 1023, 1023, 1023]
    assert int(model.vertical_result(coefficients, bright, recip, power)) == 32767
    assert int(model.vertical_result(coefficients, dark, recip, power)) == -32768


def test_sum_floor():
    for total in (-50000, -1, 0, 1, 1023, 1024):
        assert [int(v) for v in model.reciprocal(total)] == [1 << 16, 10]


def test_step_edge_clips_both_ways():
    samples = [0] * 64
    samples[0] = 4096
    samples[32] = -1500
    width, height = 32, 16
    luma = np.zeros((height, width), dtype=np.int64)
    luma[:, width // 2:] = 1023
    points, rows = grid(width, height)
    events = sized(width, height) + kernel_events(samples)
    events.append(config(model.REG_KERNEL_CONTROL, 1))
    events += map_events(0, rows, points, 0x800800)
    events += frame_events(luma)
    out = model.run(events)[0].data & 0x3FF
    assert out[5, width // 2 - 1] == 0
    assert out[5, width // 2] == 1023
    assert out[5, 0] == 0
    assert out[5, width - 1] == 1023


def test_edge_rows_repeat():
    coefficients = [1024, 900, 600, 300, 100]
    recip, power = model.reciprocal(4824)
    data = np.zeros((16, 16), dtype=np.int64)
    data[0, :] = 400
    window = [data[min(max(m, 0), 15)] for m in range(-4, 5)]
    top = model.vertical_result(coefficients, window, recip, power)
    assert int(top[0]) == (400 * (1024 + 900 + 600 + 300 + 100) * 55645) >> 24


def test_chroma_columns_keep_parity():
    # Cb on even and Cr on odd columns; a constant of each must come out unchanged
    # at both ends of the line, which fails if the clamp mixes the two.
    samples = [int(round(2048 * (1 - n / 64))) for n in range(64)]
    width, height = 32, 16
    chroma = np.where(np.arange(width) % 2 == 0, 100, 900)[None, :].repeat(height, 0)
    points, rows = grid(width, height)
    events = sized(width, height) + kernel_events(samples)
    events.append(config(model.REG_KERNEL_CONTROL, 1))
    events += map_events(0, rows, points, 0x180180)
    events += frame_events(chroma << 10)
    out = model.run(events)[0].data >> 10
    assert np.array_equal(out, chroma)


# ----------------------------------------------------------------------------
# Reciprocal, interpolation and kernel taps
# ----------------------------------------------------------------------------

def test_reciprocal_against_division():
    totals = np.arange(1024, 1 << 17, dtype=np.int64)
    recip, power = model.reciprocal(totals)
    assert np.all((1 << power) <= totals)
    assert np.all(totals < (1 << (power + 1)))
    assert np.all((recip >= (1 << 15)) & (recip <= (1 << 16)))
    remainder = (np.int64(1) << (power + 16)) - recip * totals
    assert np.all((remainder >= 0) & (remainder < totals))
    for total in (1024, 1025, 3000, 4095, 4097, 65535, 65536, 131071):
        r, p = (int(v) for v in model.reciprocal(total))
        assert r == math.floor(Fraction(2 ** (p + 16), total))


def test_interpolation_against_formula():
    rng = np.random.default_rng(3)
    corners = rng.integers(0, 0x801, (200, 4))
    corners[0] = [0x800, 0x800, 0x800, 0x800]
    corners[1] = [0, 0x800, 0x800, 0]
    for p00, p10, p01, p11 in corners:
        for fy in range(16):
            for fx in range(0, 16, 3):
                exact = Fraction(p00 * (16 - fx) * (16 - fy) + p10 * fx * (16 - fy)
                                 + p01 * (16 - fx) * fy + p11 * fx * fy, 256)
                value = int(model.interpolate_factor(p00, p10, p01, p11, fx, fy))
                assert value == math.floor(exact + Fraction(1, 2))
                assert value <= 0x800


def test_factor_clamps_short_row_and_map():
    rows = [[(0x100, 0x800), (0x200, 0x700)], [(0x400, 0x600)]]
    factor_h, factor_v = model.frame_factors(rows, 64, 64)
    assert int(factor_h[0, 32]) == 0x200
    assert int(factor_h[16, 0]) == 0x400
    assert int(factor_h[63, 63]) == 0x400
    assert int(factor_v[8, 0]) == (0x800 * 8 + 0x600 * 8 + 8) >> 4


def test_kernel_tap_against_formula():
    rng = np.random.default_rng(11)
    samples = rng.integers(-8192, 8192, 64)
    events = kernel_events(samples)
    tap_model = model.AafModel()
    for event in events:
        tap_model.video(*event[1:])
    words = tap_model.words
    assert int(model.signed14(tap_model.centre)) == samples[0]
    for j in range(63):
        assert int(model.signed14(words[j])) == samples[j]
        assert int(model.signed14(words[j] >> 14)) == samples[j + 1]
    assert words[63] == samples[63] & 0x3FFF

    for factor in (0x800, 0x5A3, 0x333, 0x200, 0x101, 0x07F):
        for k in range(1, 7):
            argument = k * factor
            value = int(model.kernel_coefficient(words, k, factor))
            if argument >= 4096:
                assert value == 0
                continue
            segment, fraction = divmod(argument, 64)
            low = int(samples[segment])
            high = int(samples[segment + 1]) if segment < 63 else 0
            assert value == low + math.floor((high - low) * Fraction(fraction, 64))


# ----------------------------------------------------------------------------
# Map pairing
# ----------------------------------------------------------------------------

def test_pairing_by_number():
    width, height = 16, 16
    points, rows = grid(width, height)
    pixels = np.full((height, width), 0x80200)
    samples = [int(round(2048 * (1 - n / 64))) for n in range(64)]
    events = sized(width, height) + kernel_events(samples)
    events.append(config(model.REG_KERNEL_CONTROL, 1))
    events += map_events(6, rows, points, 0x100100)
    events += map_events(1, rows, points, 0x400400)
    events += map_events(3, rows, points, 0x200200)
    events += frame_events(pixels, number=1)
    events += frame_events(pixels, number=2)
    events += frame_events(pixels, number=3)
    frames = model.run(events)
    assert frames[0].map.number == 1
    assert frames[1].map is None
    assert frames[2].map.number == 3


# ----------------------------------------------------------------------------
# Dump comparison
# ----------------------------------------------------------------------------

def compare(name):
    return subprocess.run([sys.executable, str(ROOT / "model" / "aaf_model.py"),
                           str(CASES / name)], capture_output=True, text=True)


def test_dump_clean_passes():
    result = compare("tiny.dump")
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().splitlines()[-1] == "1 passed, 0 failed"


def test_dump_corrupted_fails():
    result = compare("tiny_corrupt.dump")
    assert result.returncode == 1
    assert "MISMATCH frame 0" in result.stdout
    assert "pixel (9,0)" in result.stdout
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"


@pytest.mark.parametrize("kind", ["core", "map"])
def test_reset_in_frame_is_not_a_pass(kind, tmp_path):
    lines = (CASES / "tiny.dump").read_text().splitlines()
    cut = next(n for n, line in enumerate(lines) if line.startswith("DUMP IN") and " 1 0" in line)
    lines.insert(cut + 4, f"DUMP RESET {kind}")
    dump = tmp_path / "reset.dump"
    dump.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "model" / "aaf_model.py"), str(dump)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "not comparable" in result.stdout


def test_reset_between_frames_keeps_comparison(tmp_path):
    lines = (CASES / "tiny.dump").read_text().splitlines()
    body = [line for line in lines if line.startswith("DUMP") and "RESET" not in line]
    dump = tmp_path / "quiet.dump"
    dump.write_text("\n".join(body + ["DUMP RESET core", "DUMP RESET map"] + body) + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "model" / "aaf_model.py"), str(dump)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().splitlines()[-1] == "2 passed, 0 failed"

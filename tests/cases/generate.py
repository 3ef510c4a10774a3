#!/usr/bin/env python3
# Lajes-ILS bench vector generator

import argparse
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass, replace
from fractions import Fraction
from pathlib import Path

import numpy as np

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parent.parent / "model"))
sys.dont_write_bytecode = True

import ils_model as model  # noqa: E402
from ils_model import Record, Request  # noqa: E402

SETS = 64
SLICES = 4
MAX_DISTINCT_TAGS = 4096


def h(value):
    return model.float16_bits(value)


def f(value):
    return model.float32_bits(value)


def h_value(bits):
    return float(model.float16_value(bits))


# Special operand values

F32_NAN = [0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF]
F32_SUBNORMAL = [0x00000001, 0x007FFFFF, 0x00400000, 0x80000001, 0x807FFFFF]
F16_NAN = [0x7E00, 0xFE00, 0x7C01, 0x7FFF]
F16_SUBNORMAL = [0x0001, 0x03FF, 0x0200, 0x8001, 0x83FF]
F16_SPECIAL = ([0x0000, 0x8000, 0x7C00, 0xFC00, 0x7BFF, 0xFBFF, 0x0400, 0x8400, 0xBC00]
               + F16_NAN + F16_SUBNORMAL)
F32_SPECIAL = ([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF,
                0x00800000, 0x80800000, 0xBF800000] + F32_NAN + F32_SUBNORMAL)


# Vector and record shapes

@dataclass
class Shape:
    thresholds: list
    scale: float
    kind: str = "aimed"


@dataclass
class Vector:
    distance: int
    spread: int
    width: int
    mask: int
    random: int
    record: Record
    label: str = "random"
    check: object = None


def plain_record(thresholds=(1.0, 2.0, 4.0), scale=1024.0, mask=0xFF):
    return Record(roots=(0, 0, 0, 0),
                  thresholds=tuple(h(value) for value in thresholds),
                  scale=h(scale), transform=0, mask=mask)


def raw_record(threshold_bits, scale_bits, mask=0xFF):
    return Record(roots=(0, 0, 0, 0), thresholds=tuple(threshold_bits),
                  scale=scale_bits, transform=0, mask=mask)


def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))


def give_roots(record, rng, used_roots=None, transform=None):
    roots = []
    while len(roots) < 4:
        root = rng.randrange(1, 1 << 40)
        if root in roots or (used_roots is not None and root in used_roots):
            continue
        roots.append(root)
        if used_roots is not None:
            used_roots.add(root)
    if transform is None:
        transform = rng.randrange(1, 4096)
    return replace(record, roots=tuple(roots), transform=transform,
                   reserved=rng.randrange(4096))


# Ascending LOD records and requests aimed at each region

def lod_shape(rng):
    first = log_uniform(rng, 0.25, 16.0)
    values = [first, first * rng.uniform(1.5, 4.0)]
    values.append(values[1] * rng.uniform(1.5, 4.0))
    bits = [h(value) for value in values]
    for i in (1, 2):
        if h_value(bits[i]) <= h_value(bits[i - 1]):
            bits[i] = bits[i - 1] + 1
    thresholds = [h_value(b) for b in bits]
    band_width = rng.uniform(0.1, 0.7) * (thresholds[1] - thresholds[0])
    scale = h_value(h(256.0 / band_width))
    roll = rng.random()
    if roll < 0.03:
        scale = 0.0
    elif roll < 0.045:
        scale = math.inf
    elif roll < 0.06:
        scale = -scale
    return Shape(thresholds=thresholds, scale=scale)


def shape_record(shape, mask):
    return Record(roots=(0, 0, 0, 0),
                  thresholds=tuple(h(value) for value in shape.thresholds),
                  scale=h(shape.scale), transform=0, mask=mask)


REGIONS = ["below", "band0", "above0", "band1", "above1", "band2", "above2", "equal"]
REGION_WEIGHTS = [12, 16, 10, 16, 10, 16, 12, 4]


def target_width(rng, shape):
    thresholds = shape.thresholds
    if shape.scale > 0 and math.isfinite(shape.scale):
        band = 256.0 / shape.scale
    else:
        band = 0.25 * (thresholds[1] - thresholds[0])
    region = rng.choices(REGIONS, REGION_WEIGHTS)[0]
    if region == "below":
        if rng.random() < 0.15:
            return -log_uniform(rng, 1e-3, 8.0)
        return rng.uniform(0.0, thresholds[0])
    if region == "equal":
        return thresholds[rng.randrange(3)]
    level = int(region[-1])
    low = thresholds[level]
    high = thresholds[level + 1] if level < 2 else low + 40.0 * band
    if region.startswith("band"):
        return low + rng.random() * min(band, high - low)
    start = min(low + band, high)
    return start + rng.random() * (high - start)


def split_width(rng, target):
    # Choose width, spread and distance whose cone width lands near the target
    roll = rng.random()
    if roll < 0.12:
        return f(target), h(1.0), h(0.0)
    width_bits = h(target * rng.uniform(0.0, 0.6)) if rng.random() < 0.8 else h(0.0)
    spread = log_uniform(rng, 2.0 ** -10, 4.0)
    if roll > 0.95:
        spread = -spread
    spread_bits = h(spread)
    distance = (target - h_value(width_bits)) / h_value(spread_bits)
    return f(distance), spread_bits, width_bits


def random_mask(rng):
    return rng.randrange(1, 256)


def request_mask(rng, record_mask, cull_rate):
    if rng.random() < cull_rate:
        free = ~record_mask & 0xFF
        return free & rng.randrange(256)
    common = [bit for bit in range(8) if record_mask >> bit & 1]
    return rng.randrange(256) | (1 << rng.choice(common))


def aimed_vector(rng, shape, record, cull_rate=0.06):
    distance, spread, width = split_width(rng, target_width(rng, shape))
    return Vector(distance, spread, width, request_mask(rng, record.mask, cull_rate),
                  rng.randrange(256), record, "aimed")


def place_random_byte(rng, vector, record):
    """Set the random byte next to floor(p), so that a change of p by one flips the LOD."""
    trace = model.trace_selection(vector.distance, vector.spread, vector.width,
                                  vector.mask, vector.random, record)
    if trace.culled or not trace.band or not np.isfinite(trace.position):
        return
    floor_position = math.floor(float(trace.position))
    if floor_position < 1 or floor_position > 255:
        return
    vector.random = floor_position - rng.randrange(2)


# Records and requests whose result follows every bit of the cone width

SENSITIVE_KINDS = ("positive", "negative", "cancel")


def sensitive_shape(rng, kind):
    """Ascending thresholds and a power-of-two scale that makes the band a few ulps of w wide.

    positive: thresholds from 256 up, and one FP32 ulp of threshold 0 counts one unit of p.
    negative: the same thresholds negated, so w lies below the threshold in magnitude.
    cancel: thresholds from 2^-6 up, for cone widths that cancel in width + t * spread.
    """
    low = 256.0 if kind != "cancel" else 2.0 ** -6
    high = 2047.0 if kind != "cancel" else 256.0
    first = h_value(h(log_uniform(rng, low, high)))
    values = [first, first * rng.uniform(1.5, 4.0)]
    values.append(values[1] * rng.uniform(1.5, 4.0))
    values = [h_value(h(value)) for value in values]
    exponent = math.floor(math.log2(values[0]))
    if kind == "cancel":
        scale = 2.0 ** max(min(17 - exponent, 15), -14)
    else:
        scale = 2.0 ** min(23 - exponent, 15)
    if kind == "negative":
        values = [-value for value in reversed(values)]
    return Shape(thresholds=values, scale=scale, kind=kind)


def sensitive_vector(rng, shape, record):
    """Aim w a few ulps above a threshold, with the random byte at floor(p).

    The band position then follows the low-order bits of w, so a wrong bit of the
    distance, spread or width, or a wrong alignment or normalization, moves p and
    changes the LOD. Cancel vectors take w as the small difference of a large
    width and a product of the other sign.
    """
    level = rng.randrange(3)
    target = shape.thresholds[level] + rng.uniform(0.5, 255.5) / shape.scale
    if shape.kind == "cancel":
        big = min(abs(target) * 2.0 ** rng.randrange(1, 15) * rng.uniform(1.0, 2.0), 60000.0)
        width_bits = h(math.copysign(big, rng.random() - 0.5))
        spread = math.copysign(log_uniform(rng, 2.0 ** -6, 64.0), rng.random() - 0.5)
    else:
        width_bits = h(target * rng.uniform(0.15, 0.85))
        spread = log_uniform(rng, 2.0 ** -6, 64.0)
    spread_bits = h(spread)
    distance_bits = f((target - h_value(width_bits)) / h_value(spread_bits))
    vector = Vector(distance_bits, spread_bits, width_bits, request_mask(rng, record.mask, 0.02),
                    rng.randrange(256), record, "sensitive_" + shape.kind)
    place_random_byte(rng, vector, record)
    return vector


# Edge classes

def exact_width(value):
    """Distance, spread and width bits whose cone width is float32(value)."""
    return f(value), h(1.0), h(0.0)


def near_min_normal_distances(spread_bits, rounds_up):
    """Distances whose product with the spread lies just under the smallest normal.

    With rounds_up the product rounds to the smallest normal and is kept,
    otherwise it rounds to a subnormal and is flushed.
    """
    spread = Fraction(h_value(spread_bits))
    smallest = Fraction(1, 2 ** 126)
    half_quantum = Fraction(1, 2 ** 150)
    start = np.float32(float(smallest / abs(spread)))
    found = []
    candidate = start
    for _ in range(64):
        candidate = np.nextafter(candidate, np.float32(0))
    for _ in range(128):
        candidate = np.nextafter(candidate, np.float32(1))
        if model.is_subnormal(candidate):
            continue
        exact = Fraction(float(candidate)) * abs(spread)
        if exact >= smallest:
            break
        if rounds_up and exact >= smallest - half_quantum:
            found.append(f(candidate))
        if not rounds_up and exact < smallest - half_quantum:
            found.append(f(candidate))
    return found


def edge_vectors(rng):
    vectors = []

    def add(label, distance, spread, width, record, random_byte=None, mask=0xFF, check=None):
        if random_byte is None:
            random_byte = rng.randrange(256)
        vectors.append(Vector(distance, spread, width, mask, random_byte, record, label, check))

    step = plain_record()
    zero_band = plain_record(thresholds=(0.0, 1.0, 2.0), scale=0.0)

    # NaN distance
    for bits in F32_NAN:
        for spread in (h(1.0), h(0.0), h(-2.0)):
            add("distance_nan", bits, spread, h(3.0), step, check=lambda t: t.lod == 0)

    # Infinite distance
    for spread in (h(1.0), h(0.001), h(65504.0)):
        for width in (h(0.0), h(1.0), h(-3.0)):
            add("distance_inf", 0x7F800000, spread, width, step,
                check=lambda t: t.lod == 3 and not t.band)
            add("distance_inf", 0xFF800000, spread, width, step,
                check=lambda t: t.lod == 0)
            add("distance_inf", 0x7F800000, spread | 0x8000, width, step,
                check=lambda t: t.lod == 0)
    minus_inf_record = raw_record((0xFC00, h(-1.0), h(2.0)), h(1024.0))
    for spread in (h(1.0), h(0.5)):
        add("distance_inf", 0xFF800000, spread, h(0.0), minus_inf_record,
            check=lambda t: t.reached == 1 and t.lod == 1 and np.isnan(t.position))

    # Infinity times zero
    for distance in (0x7F800000, 0xFF800000):
        for spread in (0x0000, 0x8000, 0x0001):
            add("inf_times_zero", distance, spread, h(5.0), step,
                check=lambda t: np.isnan(t.width) and t.lod == 0)
    for distance in (0x00000000, 0x80000000, 0x00000001):
        for spread in (0x7C00, 0xFC00):
            add("inf_times_zero", distance, spread, h(5.0), step,
                check=lambda t: np.isnan(t.width) and t.lod == 0)

    # Signed zero distance
    for distance in (0x00000000, 0x80000000):
        for spread in (h(1.0), h(-1.0)):
            for width in (0x0000, 0x8000):
                add("distance_zero", distance, spread, width, zero_band,
                    check=lambda t: t.width == 0 and t.lod == 1)
            add("distance_zero", distance, spread, h(1.5), zero_band,
                check=lambda t: t.lod == 2)

    # Subnormal distance, visible through the sign of the product
    for distance in F32_SUBNORMAL:
        for spread in (h(65504.0), h(-65504.0), h(1.0)):
            add("distance_subnormal", distance, spread, 0x0000, zero_band,
                check=lambda t: t.width == 0 and t.lod == 1)
            add("distance_subnormal", distance, spread, h(2.5), zero_band,
                check=lambda t: t.lod == 3)

    # Subnormal FP16 spread against a large distance
    for spread in F16_SUBNORMAL:
        for distance in (f(1e30), f(-1e30), f(3.0e38)):
            add("spread_subnormal", distance, spread, h(1.5), zero_band,
                check=lambda t: float(t.width) == 1.5 and t.lod == 2)

    # Subnormal FP16 width
    for width in F16_SUBNORMAL:
        add("width_subnormal", 0x00000000, h(1.0), width, zero_band,
            check=lambda t: t.width == 0 and t.lod == 1)
        add("width_subnormal", 0x80000000, h(1.0), width, zero_band,
            check=lambda t: t.width == 0 and t.lod == 1)
        add("width_subnormal", f(1.25), h(1.0), width, zero_band,
            check=lambda t: float(t.width) == 1.25 and t.lod == 2)

    # Subnormal FP16 thresholds read as zero
    for threshold in (0x0001, 0x03FF, 0x0200):
        record = raw_record((threshold, h(1.0), h(2.0)), 0x0000)
        add("threshold_subnormal", 0x00000000, h(1.0), 0x0000, record,
            check=lambda t: t.lod == 1)
    for threshold in (0x8001, 0x83FF):
        record = raw_record((threshold, h(1.0), h(2.0)), 0x0000)
        add("threshold_subnormal", f(-1e-9), h(1.0), 0x0000, record,
            check=lambda t: t.lod == 0)
        add("threshold_subnormal", 0x80000000, h(1.0), 0x8000, record,
            check=lambda t: t.lod == 1)
        record = raw_record((h(0.5), threshold, h(2.0)), 0x0000)
        add("threshold_subnormal", f(-1e-9), h(1.0), 0x0000, record,
            check=lambda t: t.reached == 0)

    # Subnormal band scale disables the band
    for scale in (0x0001, 0x03FF, 0x8001, 0x83FF):
        record = raw_record((h(1.0), h(2.0), h(4.0)), scale)
        for random_byte in (0, 128, 255):
            add("scale_subnormal", f(2.0), h(1.0), h(0.0), record, random_byte,
                check=lambda t: t.lod == 2 and not t.band)

    # Negative operands and thresholds
    negative = plain_record(thresholds=(-4.0, -2.0, -1.0), scale=64.0)
    for _ in range(24):
        target = -rng.uniform(0.0, 6.0)
        width = h(target / 2)
        spread = h(-rng.uniform(0.1, 2.0))
        distance = f((target - h_value(width)) / h_value(spread))
        add("negative_values", distance, spread, width, negative)
    for target, lod in ((-3.0, 1), (-1.5, 2), (-0.5, 3), (-5.0, 0)):
        add("negative_values", f(-target), h(-1.0), h(0.0), negative, 255,
            check=lambda t, lod=lod: t.reached == lod)
    for target in (-3.0, 0.5, 3.0):
        add("negative_values", *exact_width(target), step,
            check=lambda t: t.lod >= 0)

    # Products that round up to the smallest normal, kept
    for spread_value in (0.75, 0.5 + 2.0 ** -10, 0.9990234375, 0.1, 0.333):
        for sign in (1, -1):
            spread = h(sign * spread_value)
            for distance in near_min_normal_distances(spread, rounds_up=True)[:3]:
                add("round_up_min_normal", distance, spread, 0x0000, zero_band,
                    check=lambda t, sign=sign: abs(float(t.width)) == 2.0 ** -126
                    and t.lod == (1 if sign > 0 else 0))
                add("round_up_min_normal", distance ^ 0x80000000, spread, 0x8000, zero_band,
                    check=lambda t, sign=sign: abs(float(t.width)) == 2.0 ** -126
                    and t.lod == (0 if sign > 0 else 1))

    # Subnormal products that flush
    for spread_value in (0.75, 0.5 + 2.0 ** -10, 0.1, 2.0 ** -14):
        for sign in (1, -1):
            spread = h(sign * spread_value)
            distances = near_min_normal_distances(spread, rounds_up=False)
            for distance in distances[-3:]:
                add("product_flush", distance, spread, 0x0000, zero_band,
                    check=lambda t: t.width == 0 and t.lod == 1)
    for distance, spread in ((f(1e-35), h(1e-4)), (f(-2e-36), h(0.001)),
                             (f(2e-38), h(-0.5)), (f(2.0 ** -120), h(2.0 ** -14))):
        add("product_flush", distance, spread, 0x0000, zero_band,
            check=lambda t: t.width == 0 and t.lod == 1)
        add("product_flush", distance, spread, 0x8000, zero_band,
            check=lambda t: t.width == 0 and t.lod == 1)

    # Overflow to infinity
    for distance in (f(3.0e38), f(1e36), 0x7F7FFFFF):
        for spread in (h(65504.0), h(-65504.0), h(1000.0)):
            add("overflow_infinity", distance, spread, h(1.0), step,
                check=lambda t: np.isinf(t.width) and t.lod == (3 if t.width > 0 else 0))
    add("overflow_infinity", 0x7F7FFFFF, h(1.0), h(65504.0), step,
        check=lambda t: np.isfinite(t.width) and t.lod == 3)
    add("overflow_infinity", f(3.0e38), h(2.0), 0xFC00, step,
        check=lambda t: np.isnan(t.width) and t.lod == 0)
    huge_gap = plain_record(thresholds=(1.0, 2.0, 4.0), scale=65504.0)
    add("overflow_infinity", f(1e35), h(1.0), h(0.0), huge_gap,
        check=lambda t: np.isposinf(t.position) and t.lod == 3)

    # Cone width equal to a threshold
    spaced = plain_record(thresholds=(1.0, 8.0, 64.0), scale=1024.0)
    spaced_off = plain_record(thresholds=(1.0, 8.0, 64.0), scale=0.0)
    for level, value in enumerate((1.0, 8.0, 64.0)):
        for random_byte in (0, 1, 255):
            add("width_equal_threshold", *exact_width(value), spaced, random_byte,
                check=lambda t, level=level: t.reached == level + 1 and t.position == 0
                and t.lod == level)
            add("width_equal_threshold", *exact_width(value), spaced_off, random_byte,
                check=lambda t, level=level: t.lod == level + 1)
            below = float(np.nextafter(np.float32(value), np.float32(0)))
            add("width_equal_threshold", *exact_width(below), spaced_off, random_byte,
                check=lambda t, level=level: t.reached == level)
        add("width_equal_threshold", f(value / 2), h(2.0), h(0.0), spaced, 0,
            check=lambda t, level=level: t.lod == level)

    # Band positions at the edges of the band
    positions = [(0.0, "zero"), (1.0, "one"), (255.0, "255"), (255.99, "below_256"),
                 (256.0, "256"), (256.5, "above"), (290.0, "above")]
    for scale in (1.0, 2.0, 0.5, 4.0):
        for level, threshold in enumerate((1.0, 600.0, 1200.0)):
            record = plain_record(thresholds=(1.0, 600.0, 1200.0), scale=scale)
            for position, name in positions:
                value = threshold + position / scale
                floor_position = math.floor(position)
                near = [floor_position - 1, floor_position]
                for random_byte in sorted({0, 255} | {min(max(r, 0), 255) for r in near}):
                    add("band_position_" + name, *exact_width(value), record, random_byte,
                        check=band_check(position, level))

    # Band disabled by the scale
    disabled = [0x0000, 0x8000, 0xBC00, h(-1024.0), 0xFBFF, 0x7C00, 0xFC00] + F16_NAN
    for scale in disabled:
        record = raw_record((h(1.0), h(2.0), h(4.0)), scale)
        for value, lod in ((2.0, 2), (2.01, 2), (1.5, 1), (4.0, 3), (0.5, 0)):
            add("scale_disabled", *exact_width(value), record, 255,
                check=lambda t, lod=lod: t.lod == lod and not t.band)

    # Non-ascending thresholds
    orders = [(3.0, 1.0, 2.0), (4.0, 2.0, 1.0), (2.0, 2.0, 2.0), (1.0, 3.0, 2.0),
              (2.0, 1.0, 4.0), (1.0, 1.0, 3.0)]
    for thresholds in orders:
        for scale in (64.0, 0.0):
            record = plain_record(thresholds=thresholds, scale=scale)
            for value in (0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 5.0):
                add("threshold_non_ascending", *exact_width(value), record)
    add("threshold_non_ascending", *exact_width(1.5), plain_record((3.0, 1.0, 2.0), 64.0), 0,
        check=lambda t: t.reached == 1 and t.position < 0 and t.band and t.lod == 0)

    # NaN and infinite thresholds
    for position in range(3):
        for nan in (0x7E00, 0xFE00, 0x7C01):
            bits = [h(1.0), h(2.0), h(4.0)]
            bits[position] = nan
            record = raw_record(bits, h(64.0))
            for value in (0.5, 1.0, 1.5, 2.0, 3.0, 4.0, 5.0, 1e9):
                add("threshold_nan", *exact_width(value), record)
    add("threshold_nan", *exact_width(5.0), raw_record((h(1.0), 0x7E00, h(4.0)), h(64.0)), 255,
        check=lambda t: t.reached == 2 and np.isnan(t.position) and t.lod == 2)
    for bits in ((0xFC00, h(1.0), h(2.0)), (h(1.0), h(2.0), 0x7C00), (0xFC00, 0xFC00, 0x7C00),
                 (0x7C00, 0x7C00, 0x7C00)):
        record = raw_record(bits, h(64.0))
        for distance in (f(-5.0), f(0.0), f(1.5), f(3.0), 0x7F800000, 0xFF800000):
            add("threshold_inf", distance, h(1.0), h(0.0), record)

    # Masks
    for bit in range(8):
        record_mask = (1 << bit) | rng.randrange(256)
        request = (1 << bit) | (~record_mask & rng.randrange(256) & 0xFF)
        record = plain_record(mask=record_mask)
        add("mask_one_common_bit", *exact_width(3.0), record, mask=request,
            check=lambda t: not t.culled)
        add("mask_one_common_bit", *exact_width(3.0), plain_record(mask=1 << bit),
            mask=1 << bit, check=lambda t: not t.culled)
    for _ in range(16):
        record_mask = rng.randrange(256)
        request = ~record_mask & rng.randrange(256) & 0xFF
        add("mask_no_common_bit", *exact_width(3.0), plain_record(mask=record_mask),
            mask=request, check=lambda t: t.culled)
    for record_mask, request in ((0x00, 0xFF), (0xFF, 0x00), (0x00, 0x00), (0x0F, 0xF0)):
        add("mask_no_common_bit", *exact_width(3.0), plain_record(mask=record_mask),
            mask=request, check=lambda t: t.culled)

    # FP16 width and spread specials
    for width in (0x7C00, 0xFC00) + tuple(F16_NAN):
        for distance in (f(1.0), 0x7F800000, 0xFF800000):
            add("width_special", distance, h(1.0), width, step)
    for spread in (0x7C00, 0xFC00, 0x7E00):
        add("spread_special", f(1.0), spread, h(0.0), step)
        add("spread_special", f(-1.0), spread, h(0.0), step)

    # Random byte extremes inside the band
    for random_byte in (0, 1, 254, 255):
        for position in (0.5, 1.5, 128.0, 254.5, 255.5):
            record = plain_record(thresholds=(1.0, 600.0, 1200.0), scale=1.0)
            add("random_extremes", *exact_width(1.0 + position), record, random_byte,
                check=lambda t, position=position, random_byte=random_byte:
                t.lod == (1 if random_byte < math.floor(position) else 0))

    return vectors


def band_check(position, level):
    def check(trace):
        if position >= 256.0:
            return not trace.band and trace.lod == level + 1
        return trace.band and trace.reached == level + 1
    return check


# Rounding ties in the band difference

POSITIVE_SCALES = np.arange(0x0400, 0x7C00, dtype=np.uint16)


def difference_tie_vectors():
    """Cone widths whose difference from a negative threshold is an exact tie, or just above one.

    w is positive and a binades below the threshold's magnitude, with the bits
    shifted out reading exactly one half, so w - threshold rounds to even, or
    one half and the highest bit that only the sticky bit holds, so it rounds
    up. The scale is searched so that rounding the other way moves floor(p)
    by one, and the random byte sits at the lower floor(p), so a wrong sticky
    bit in the alignment changes the LOD. Ties are placed at alignments 2 to
    21 for each of the three thresholds. Further down too few bits of w reach
    the sum for a scale to tell the two roundings apart.
    """
    scales = POSITIVE_SCALES.view(np.float16).astype(np.float32)
    vectors = []
    for level in range(3):
        for shift in range(2, 22):
            for sticky in (False, True):
                if sticky and shift < 3:
                    continue
                rng = random.Random(level * 100 + shift + 1000 * sticky)
                low_bits = 1 << (shift - 1) | (1 << (shift - 3) if sticky else 0)
                while True:
                    # Pick the threshold magnitude and w with the tie below bit shift
                    threshold = rng.randrange(1024, 2048)
                    significand = rng.randrange(1 << 23, 1 << 24) >> shift << shift | low_bits
                    even = (threshold << 13) + (significand >> shift)
                    if even & 1 or even >= 1 << 24:
                        continue
                    low = np.float32(even * 2.0 ** -23)
                    high = np.float32((even + 1) * 2.0 ** -23)
                    hits = np.nonzero((low * scales >= 1) & (low * scales < 255)
                                      & (np.floor(low * scales) != np.floor(high * scales)))[0]
                    if len(hits):
                        break
                magnitude = threshold / 1024.0
                thresholds = ((-magnitude, 64.0, 128.0), (-2 * magnitude, -magnitude, 64.0),
                              (-4 * magnitude, -2 * magnitude, -magnitude))[level]
                record = raw_record([h(value) for value in thresholds], int(POSITIVE_SCALES[hits[0]]))
                position = float(low * scales[hits[0]])
                width = float(np.float32(significand * 2.0 ** (-23 - shift)))
                vectors.append(Vector(*exact_width(width), 0xFF, math.floor(position), record, "difference_tie",
                                      check=lambda t, level=level, sticky=sticky: t.band
                                      and t.reached == level + 1 and t.lod == level + sticky))
    return vectors


def width_tie_vectors():
    """Cone widths width + t * spread whose sum is a rounding tie or just above one.

    The product is exact and a binades below the width, with the bits shifted
    out reading exactly one half, or one half plus the highest bit that only
    the sticky bit holds, at alignments of 2 to 20 binades. The spread is an
    odd multiple of a power of two with a significand from 1.125 to 1.875,
    and a product whose significand lies below the spread's leaves the
    significand product at 2 or above, so both places of the product's
    leading bit are aligned. The threshold is the width, and the scale is
    searched so that the other rounding of the sum moves floor(p) by one,
    with the random byte at the lower floor(p).
    """
    scales = POSITIVE_SCALES.view(np.float16).astype(np.float32)
    vectors = []
    for shift in range(2, 21):
        for high in (True, False):
            for sticky in (False, True):
                if sticky and shift < 3:
                    continue
                rng = random.Random(shift * 4 + high * 2 + sticky)
                low_bits = 1 << (shift - 1) | (1 << (shift - 3) if sticky else 0)
                while True:
                    # Pick the spread, then the product significand with its low bits fixed
                    divisor = rng.choice((3, 5, 7, 9, 11, 13, 15))
                    boundary = divisor << (24 - divisor.bit_length())
                    lowest, highest = (1 << 23, boundary) if high else (boundary, 1 << 24)
                    product = rng.randrange(lowest, highest) >> shift << shift | low_bits
                    if product % divisor or not lowest <= product < highest:
                        continue
                    width = rng.randrange(1024, 2048) << 13
                    truncated = width + (product >> shift)
                    if truncated & 1 or truncated + 1 >= 1 << 24:
                        continue
                    exponent = rng.randrange(0, 6)
                    unit = 2.0 ** (exponent - 23)
                    sums = [np.float32((truncated + step) * unit) for step in (0, 1)]
                    base = np.float32(width * unit)
                    positions = [(value - base) * scales for value in sums]
                    hits = np.nonzero((positions[0] >= 0) & (positions[1] < 255)
                                      & (np.floor(positions[0]) != np.floor(positions[1])))[0]
                    if len(hits):
                        break
                width_value = float(base)
                spread = divisor / 2.0 ** (divisor.bit_length() - 1)
                distance = product * 2.0 ** (exponent - shift - 23) / spread
                record = raw_record((h(width_value), h(2 * width_value), h(4 * width_value)),
                                    int(POSITIVE_SCALES[hits[0]]))
                random_byte = math.floor(float(positions[0][hits[0]]))
                expected = sums[1] if sticky else sums[0]
                vectors.append(Vector(f(distance), h(spread), h(width_value), 0xFF, random_byte, record,
                                      "width_tie",
                                      check=lambda t, expected=expected: t.width == expected
                                      and t.band and t.reached == 1))
    return vectors


def cancellation_vectors():
    """Cone widths width + t * spread that cancel to a single bit, at every normalization shift.

    The width is a power of two 2^e and the product is one binade below it,
    short of 2^e by 2^(e - 24 + k), so the sum 2^(e - 24 + k) is exact and its
    normalization shift is 24 - k. The sign alternates with k. The thresholds
    bracket the sum and the band is off, so a sum off by one binade changes
    the LOD.
    """
    vectors = []
    for k in range(24):
        sign = -1.0 if k % 2 else 1.0
        e = max(-14, 10 - k) + k % 3
        power = 2.0 ** e
        total = 2.0 ** (e - 24 + k)
        if sign > 0:
            thresholds, reached = (total, 1.5 * total, 4 * total), 1
        else:
            thresholds, reached = (-4 * total, -1.5 * total, -total), 3
        record = raw_record([h(value) for value in thresholds], 0x0000)
        vectors.append(Vector(f(-sign * (power - total)), h(1.0), h(sign * power), 0xFF, 255, record,
                              "near_cancellation",
                              check=lambda t, reached=reached, total=sign * total: t.width == np.float32(total)
                              and t.reached == reached and t.lod == reached and not t.band))
    return vectors


def product_tie_vectors(count):
    """Products t * spread whose bits below the rounding point read one half, or up to 15 units off it.

    The width is zero, so the cone width is the rounded product. The significand
    product has its leading bit in either place, and the spread's significand
    is drawn from every value, so every row of the significand product is
    exercised. The threshold is the FP16 value at or below the product, and the
    scale is searched so that the two float32 neighbours of the exact product
    give different floor(p), with the random byte at the lower one. A product
    rounded the wrong way, or off by a few units of its lowest bit near a tie,
    then changes the LOD.
    """
    scales = POSITIVE_SCALES.view(np.float16).astype(np.float32)
    rng = random.Random(0x7E5)
    vectors = []
    while len(vectors) < count:
        # Step the distance significand until the bits below the rounding point read the target
        spread_significand = rng.randrange(1 << 10, 1 << 11)
        start = rng.randrange(1 << 23, 1 << 24)
        length = (start * spread_significand).bit_length()
        below = length - 24
        target = (1 << (below - 1)) + rng.randrange(-15, 16)
        distance_significand = None
        for step in range(1 << below):
            candidate = start + step
            exact = candidate * spread_significand
            if candidate >= 1 << 24 or exact.bit_length() != length:
                break
            if exact % (1 << below) == target:
                distance_significand = candidate
                break
        if distance_significand is None:
            continue

        # Place the product and find a scale that tells its two neighbours apart
        exponent = rng.randrange(-3, 4)
        spread_exponent = rng.randrange(-2, 2)
        unit = 2.0 ** (below + exponent + spread_exponent - 33)
        exact = distance_significand * spread_significand
        lower = np.float32((exact >> below) * unit)
        upper = np.float32(((exact >> below) + 1) * unit)
        threshold_bits = h(float(lower))
        while h_value(threshold_bits) > float(lower):
            threshold_bits -= 1
        threshold = np.float32(h_value(threshold_bits))
        if not threshold > 0:
            continue
        positions = [(value - threshold) * scales for value in (lower, upper)]
        hits = np.nonzero((positions[0] >= 0) & (positions[1] < 255)
                          & (np.floor(positions[0]) != np.floor(positions[1])))[0]
        if not len(hits):
            continue
        pick = hits[rng.randrange(len(hits))]
        record = raw_record((threshold_bits, h(4 * float(threshold))), int(POSITIVE_SCALES[pick]))
        record = replace(record, thresholds=record.thresholds + (h(16 * float(threshold)),))
        distance = distance_significand * 2.0 ** (exponent - 23)
        spread = spread_significand * 2.0 ** (spread_exponent - 10)
        vectors.append(Vector(f(distance), h(spread), h(0.0), 0xFF, math.floor(float(positions[0][pick])), record,
                              "product_tie", check=lambda t: t.band and t.reached == 1))
    return vectors


def borrow_vectors():
    """Near-path differences whose borrow runs through the low bits of the width.

    The product has the other sign and equals the width less 2^j of the
    width's FP16 ulps (j from 0 to 9), plus a few bits below the width's last
    place, one to thirteen of them. The width is the larger operand and the
    difference cancels at least one bit, so it takes the near path, and the
    borrow out of the bits below the width crosses every bit between them and
    the place of 2^j. The thresholds bracket the cone width within 1.6% and the
    band is off, so a difference off by one carry changes the LOD. Both signs
    of the width are used.
    """
    rng = random.Random(0xB0)
    vectors = []
    for j in range(10):
        for negative in (False, True):
            for _ in range(6):
                while True:
                    width = h_value(rng.randrange(0x0800, 0x7800))
                    ulp = 2.0 ** (math.floor(math.log2(width)) - 10)
                    below = rng.randrange(1, 1 << rng.randrange(1, 14)) * ulp * 2.0 ** -13
                    product = width - ulp * 2 ** j + below
                    if not 0 < product < width or float(np.float32(product)) != product:
                        continue
                    total = float(model.add(np.float32(width), np.float32(-product)))
                    lower = h_value(h(total * (1 - 2 ** -6)))
                    upper = h_value(h(total * (1 + 2 ** -6)))
                    if lower < total < upper and lower >= 2.0 ** -14 and upper <= 60000.0:
                        break
                sign = -1.0 if negative else 1.0
                thresholds = (-upper, -lower, 60000.0) if negative else (lower, upper, 60000.0)
                record = raw_record([h(value) for value in thresholds], 0x0000)
                vectors.append(Vector(f(-sign * product), h(1.0), h(sign * width), 0xFF, rng.randrange(256), record,
                                      "near_borrow",
                                      check=lambda t: t.reached == 1 and t.lod == 1 and not t.band))
    return vectors


# Random vectors for the cone/LOD unit

def special_or_random16(rng):
    return rng.choice(F16_SPECIAL) if rng.random() < 0.3 else rng.randrange(1 << 16)


def random_bits_vector(rng):
    roll = rng.random()
    if roll < 0.4:
        distance = rng.randrange(1 << 32)
    elif roll < 0.55:
        distance = rng.choice(F32_SPECIAL)
    else:
        distance = f(math.copysign(log_uniform(rng, 1e-3, 1e4), rng.random() - 0.1))
    record = raw_record([special_or_random16(rng) for _ in range(3)],
                        special_or_random16(rng), mask=rng.randrange(256))
    return Vector(distance, special_or_random16(rng), special_or_random16(rng),
                  rng.randrange(256), rng.randrange(256), record, "random_bits")


def perturbed_vector(rng):
    shape = lod_shape(rng)
    record = shape_record(shape, random_mask(rng))
    vector = aimed_vector(rng, shape, record, cull_rate=0.03)
    for _ in range(rng.choice((1, 1, 2))):
        which = rng.randrange(6)
        if which == 0:
            vector.distance = rng.choice(F32_SPECIAL)
        elif which == 1:
            vector.spread = rng.choice(F16_SPECIAL)
        elif which == 2:
            vector.width = rng.choice(F16_SPECIAL)
        elif which == 3:
            bits = list(record.thresholds)
            bits[rng.randrange(3)] = rng.choice(F16_SPECIAL)
            vector.record = replace(vector.record, thresholds=tuple(bits))
        elif which == 4:
            vector.record = replace(vector.record, scale=rng.choice(F16_SPECIAL))
        else:
            bits = list(record.thresholds)
            rng.shuffle(bits)
            vector.record = replace(vector.record, thresholds=tuple(bits))
    vector.label = "perturbed"
    return vector


RANDOM_LABELS = ("aimed", "random_bits", "perturbed")


def trace_vector(vector):
    return model.trace_selection(vector.distance, vector.spread, vector.width,
                                 vector.mask, vector.random, vector.record)


def statistics_line(traces):
    lods = Counter(trace.lod for trace in traces if not trace.culled)
    culled = sum(trace.culled for trace in traces)
    band = [trace for trace in traces if not trace.culled and trace.band]
    coarser = sum(1 for trace in band if trace.lod == trace.reached)
    lod_text = " ".join(f"lod{lod}={lods.get(lod, 0)}" for lod in range(4))
    return (f"{lod_text} culled={culled} band={len(band)} "
            f"(coarser={coarser} finer={len(band) - coarser})")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def cone_lod_vectors():
    """Edge classes checked against their outcome, then the random fill, and the generator state."""
    rng = random.Random(0x1C0E)
    vectors = edge_vectors(rng)
    for vector in vectors:
        trace = trace_vector(vector)
        if vector.check is not None and not vector.check(trace):
            raise SystemExit(f"edge vector {vector.label} misses its class: {vector} {trace}")
    for index in range(8000):
        shape = lod_shape(rng)
        record = shape_record(shape, random_mask(rng))
        vectors.append(aimed_vector(rng, shape, record))
    for index in range(6000):
        vectors.append(random_bits_vector(rng))
    for index in range(6000):
        vectors.append(perturbed_vector(rng))
    return rng, vectors


def generate_cone_lod():
    folder = CASES / "cone_lod"
    folder.mkdir(exist_ok=True)
    rng, vectors = cone_lod_vectors()
    labels = Counter(vector.label for vector in vectors if vector.label not in RANDOM_LABELS)

    lines = []
    traces = []
    for vector in vectors:
        record = give_roots(vector.record, rng)
        vector.record = record
        trace = trace_vector(vector)
        traces.append(trace)
        word = model.encode_record(record)
        assert 0 <= vector.random < 256 and 0 <= vector.mask < 256
        lines.append(f"{vector.distance:08x}{vector.spread:04x}{vector.width:04x}"
                     f"{vector.mask:02x}{vector.random:02x}{word:064x}{trace.selection:013x}")
    bad = [line for line in lines if len(line) != 97]
    assert not bad, bad[:3]
    write_lines(folder / "vectors.hex", lines)
    write_lines(folder / "counts.hex", [f"{len(lines):08x}"])

    print(f"cone_lod: {len(lines)} vectors, {sum(labels.values())} in {len(labels)} edge classes")
    for label in sorted(labels):
        print(f"  {label:32s} {labels[label]}")
    print(f"  {statistics_line(traces)}")
    return vectors


# Top-level runs

@dataclass
class Line:
    phase: int
    port: int
    index: int
    vector: Vector


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = {}
        self.records_1 = {}
        self.shapes = {}
        self.lines = []
        self.sections = []
        self.roots = set()
        self.transforms = list(range(1, 4096))
        self.rng.shuffle(self.transforms)

    def new_index(self, slice_, set_):
        while True:
            index = self.rng.randrange(1 << 28) << 8 | set_ << 2 | slice_
            if index not in self.records:
                return index

    def new_record(self, slice_=None, set_=None, shape=None, record=None, transform=None):
        rng = self.rng
        if slice_ is None:
            slice_ = rng.randrange(SLICES)
        if set_ is None:
            set_ = rng.randrange(SETS)
        index = self.new_index(slice_, set_)
        if record is None:
            shape = shape or lod_shape(rng)
            record = shape_record(shape, random_mask(rng))
        self.shapes[index] = shape
        if transform is None:
            transform = self.transforms.pop()
        self.records[index] = give_roots(record, rng, self.roots, transform)
        return index

    def change_record(self, index):
        shape = lod_shape(self.rng)
        record = shape_record(shape, random_mask(self.rng))
        self.shapes[index] = shape
        self.records_1[index] = give_roots(record, self.rng, self.roots, self.transforms.pop())

    def section(self, name):
        self.sections.append((len(self.lines), name))

    def request(self, index, port, phase=0, cull_rate=0.06, vector=None):
        if vector is None:
            record = self.records[index]
            shape = self.shapes[index]
            if shape is None:
                vector = Vector(f(1.0), h(1.0), h(0.0), record.mask, self.rng.randrange(256), record)
            else:
                vector = aimed_vector(self.rng, shape, record, cull_rate)
                if self.rng.random() < 0.5:
                    place_random_byte(self.rng, vector, record)
        self.lines.append(Line(phase, port, index, vector))

    def write(self):
        folder = CASES / self.name
        folder.mkdir(exist_ok=True)
        changed = dict(self.records)
        changed.update(self.records_1)
        distinct_tags = len(self.lines) <= MAX_DISTINCT_TAGS

        request_lines = []
        traces = []
        for number, line in enumerate(self.lines):
            assert line.index in self.records, f"{self.name}: line {number} names no record"
            vector = line.vector
            request = Request(tag=number % MAX_DISTINCT_TAGS, index=line.index,
                              distance=vector.distance, spread=vector.spread, width=vector.width,
                              mask=vector.mask, random=vector.random)
            word = model.encode_request(request)
            new_record = model.encode_record(changed[line.index])
            expected_b = model.result(word, new_record)
            if line.phase == 0:
                expected_a = model.result(word, model.encode_record(self.records[line.index]))
            else:
                expected_a = expected_b
            trace = model.trace_selection(vector.distance, vector.spread, vector.width,
                                          vector.mask, vector.random, changed[line.index])
            if vector.check is not None and not vector.check(trace):
                raise SystemExit(f"{self.name}: line {number} misses its class {vector.label}")
            traces.append(trace)
            request_lines.append(f"{line.phase:x}{line.port:x}{word:032x}"
                                 f"{expected_a:016x}{expected_b:016x}")
        if distinct_tags:
            tags = [int(text[2:5], 16) for text in request_lines]
            assert len(set(tags)) == len(tags)
        assert all(len(text) == 66 for text in request_lines)

        def record_lines(records):
            return [f"{index:09x}{model.encode_record(records[index]):064x}"
                    for index in sorted(records)]

        write_lines(folder / "requests.hex", request_lines)
        write_lines(folder / "records.hex", record_lines(self.records))
        if self.records_1:
            write_lines(folder / "records_1.hex", record_lines(self.records_1))
        elif (folder / "records_1.hex").exists():
            (folder / "records_1.hex").unlink()
        write_lines(folder / "counts.hex", [f"{len(self.lines):08x}", f"{len(self.records):08x}",
                                            f"{len(self.records_1):08x}"])
        write_lines(folder / "sections.hex", [f"{start:08x}" for start, _ in self.sections])

        # Count first touches and the records that share a set
        seen = set()
        first_touches = 0
        for line in self.lines:
            first_touches += line.index not in seen
            seen.add(line.index)
        per_set = Counter(index & 0xFF for index in self.records)

        ports = Counter(line.port for line in self.lines)
        phases = Counter(line.phase for line in self.lines)
        slices = Counter(line.index & 3 for line in self.lines)
        print(f"{self.name}: {len(self.lines)} requests, {len(self.records)} records, "
              f"{len(self.records_1)} changed records, tags "
              f"{'distinct' if distinct_tags else 'wrap at 4096'}")
        print("  ports " + " ".join(f"{port}:{ports[port]}" for port in range(4))
              + "  slices " + " ".join(f"{s}:{slices[s]}" for s in range(4))
              + "  phases " + " ".join(f"{phase}:{phases[phase]}" for phase in sorted(phases)))
        print(f"  first touches {first_touches}, at most {max(per_set.values())} records in one set")
        print(f"  {statistics_line(traces)}")
        bounds = self.sections + [(len(self.lines), None)]
        for (start, name), (end, _) in zip(bounds, bounds[1:]):
            print(f"  lines {start}-{end - 1}: {name}")


def build_workload():
    run = Run("workload", 0x101)
    rng = run.rng

    # Two working-set records per set, two more slots per set for first-time records
    working = [run.new_record(slice_, set_) for slice_ in range(SLICES)
               for set_ in range(SETS) for _ in range(2)]
    free_slots = [(slice_, set_) for slice_ in range(SLICES) for set_ in range(SETS)] * 2
    rng.shuffle(free_slots)

    run.section("warm-up, every working-set record once")
    order = working[:]
    rng.shuffle(order)
    for number, index in enumerate(order):
        run.request(index, number % 4)

    run.section("steady state, 95% working-set hits and 5% first-time records")
    for number in range(5500):
        if rng.random() < 0.05:
            index = run.new_record(*free_slots.pop())
        else:
            index = rng.choice(working)
        run.request(index, number % 4)
    return run


def build_peak():
    run = Run("peak", 0x202)
    rng = run.rng
    by_slice = [[run.new_record(slice_, set_) for set_ in range(SETS)] for slice_ in range(SLICES)]

    run.section("warm-up, every record once")
    order = [index for group in by_slice for index in group]
    rng.shuffle(order)
    for number, index in enumerate(order):
        run.request(index, number % 4)

    run.section("fixed window, port p names slice p")
    for step in range(480):
        for port in range(4):
            run.request(rng.choice(by_slice[port]), port)

    run.section("rotating window, port p names slice (p + step) mod 4")
    for step in range(480):
        for port in range(4):
            run.request(rng.choice(by_slice[(port + step) % 4]), port)
    return run


def build_latency():
    run = Run("latency", 0x303)
    records = [[run.new_record(slice_, 4 * slot + slice_) for slot in range(4)]
               for slice_ in range(SLICES)]

    run.section("warm-up misses, four records per slice")
    for slot in range(4):
        for slice_ in range(SLICES):
            run.request(records[slice_][slot], slice_)

    run.section("isolated hits, four per pair of port and slice")
    for port in range(4):
        for slice_ in range(SLICES):
            for slot in range(4):
                run.request(records[slice_][slot], port)

    run.section("replacement: six records in set 48 of every slice, isolated, recent ones favoured")
    rng = run.rng
    for slice_ in range(SLICES):
        crowded = [run.new_record(slice_, 48) for _ in range(6)]
        recent = []
        for step in range(28):
            if recent and rng.random() < 0.5:
                index = rng.choice(recent[-3:])
            else:
                index = rng.choice(crowded)
            recent.append(index)
            run.request(index, rng.randrange(4))
    return run


def build_conflicts():
    run = Run("conflicts", 0x404)
    rng = run.rng
    by_slice = [[run.new_record(slice_, set_) for set_ in range(32)] for slice_ in range(SLICES)]

    run.section("warm-up, every record once")
    order = [index for group in by_slice for index in group]
    rng.shuffle(order)
    for number, index in enumerate(order):
        run.request(index, number % 4)

    run.section("all ports on slice 0")
    for step in range(60):
        for port in range(4):
            run.request(rng.choice(by_slice[0]), port)

    run.section("all ports on slices 0 and 1")
    for step in range(60):
        for port in range(4):
            run.request(rng.choice(by_slice[rng.randrange(2)]), port)

    run.section("port 0 only, slices 0 to 3 in turn")
    for step in range(128):
        run.request(rng.choice(by_slice[step % 4]), 0)

    run.section("all ports on slice 3, one line in eight a first-time record")
    for step in range(80):
        for port in range(4):
            if rng.random() < 0.125:
                run.request(run.new_record(3, 32 + rng.randrange(32)), port)
            else:
                run.request(rng.choice(by_slice[3]), port)

    for port in range(4):
        for slice_ in range(SLICES):
            other = (slice_ + 1) % 4
            run.section(f"return backlog: port {port} parks 16 misses in slice {other}, then hits slice {slice_}")
            parked = run.new_record(other, 32 + port * 4 + slice_)
            for step in range(16):
                run.request(parked, port)
            for step in range(120):
                run.request(rng.choice(by_slice[slice_]), port)

    run.section("sparse port 0 among ports 1 to 3, all on slice 0")
    for step in range(200):
        for port in range(1, 4):
            run.request(rng.choice(by_slice[0]), port)
        if step % 8 == 0:
            run.request(rng.choice(by_slice[0]), 0)
    return run


def build_merge():
    run = Run("merge", 0x505)
    rng = run.rng

    run.section("four ports miss on one record, then 20 more misses to it")
    shared = run.new_record(0, 0)
    for port in range(4):
        run.request(shared, port)
    for number in range(20):
        run.request(shared, number % 4)

    run.section("17 misses to distinct records of slice 0")
    for number in range(17):
        run.request(run.new_record(0, 1 + number), number % 4)

    run.section("cold start, 24 distinct records per slice")
    cold = [run.new_record(slice_, 20 + slot) for slot in range(24) for slice_ in range(SLICES)]
    for number, index in enumerate(cold):
        run.request(index, number % 4)

    run.section("six records of slice 2 set 50, two lookups each")
    pinned = [run.new_record(2, 50) for _ in range(6)]
    for number in range(12):
        run.request(pinned[number % 6], number % 4)

    run.section("set pressure: eight records in set 55 of every slice, random ports")
    crowded = [run.new_record(slice_, 55) for slice_ in range(SLICES) for _ in range(8)]
    for number in range(480):
        run.request(rng.choice(crowded), rng.randrange(4))

    run.section("pinned sets: five records in one set of every slice at once, the first with 30 lookups waiting")
    for round_, set_ in enumerate((56, 57, 58, 59)):
        groups = [[run.new_record(slice_, set_) for _ in range(5)] for slice_ in range(SLICES)]
        order = [group[number] for number in range(5) for group in groups]
        order += [group[0] for group in groups] * 30
        for number, index in enumerate(order):
            run.request(index, number % 4)

    # One section each, on one port and one slice, so that every round starts with all entries free and the
    # k first misses take entries 0 to k - 1 before the five records take the next ones. A set used again
    # is full, so its old lines are replaced in pseudo-LRU order and the entries land on other ways.
    for held_entries in range(16):
        set_ = (18, 19, 44, 45)[held_entries % 4]
        for slice_ in range(SLICES):
            port = (held_entries + slice_) % 4
            run.section(f"pinned lines after {held_entries} first misses in other sets: five records of slice "
                        f"{slice_} set {set_} on port {port}, the first with 30 lookups waiting")
            others = [run.new_record(slice_, 20 + number) for number in range(held_entries)]
            group = [run.new_record(slice_, set_) for _ in range(5)]
            for index in others + group + group[:1] * 30:
                run.request(index, port)

    # Each group of four lines names every slice once, so that the misses park faster than one slice issues them
    run.section("parked slots all taken: 400 requests to four first-time records of set 62, one per slice (L1 held)")
    held = [run.new_record(slice_, 62) for slice_ in range(SLICES)]
    for number in range(400):
        run.request(held[(number + number // 4) % 4], number % 4)

    run.section("300 requests to three records (slow L1)")
    three = [run.new_record(3, 60), run.new_record(1, 60), run.new_record(3, 61)]
    for number in range(300):
        run.request(rng.choice(three), number % 4)
    return run


def build_race():
    run = Run("race", 0x606)

    run.section("fill race: 17 pairs (first lookup on port 0, second on port 1)")
    for offset in range(17):
        index = run.new_record(offset % 4, 4 + offset)
        run.request(index, 0, cull_rate=0.0)
        run.request(index, 1, cull_rate=0.0)

    run.section("victim race: 24 groups of six (A B C D E on port 2, probe on port 3)")
    for group in range(24):
        residents = [run.new_record(group % 4, 32 + group // 4 * 4 + group % 4) for _ in range(4)]
        slice_ = residents[0] & 3
        set_ = residents[0] >> 2 & 0x3F
        fifth = run.new_record(slice_, set_)
        for index in residents + [fifth]:
            run.request(index, 2, cull_rate=0.0)
        run.request(residents[group % 4], 3, cull_rate=0.0)
    return run


def build_traffic(run, records_per_slice, count):
    rng = run.rng
    records = [run.new_record(slice_, rng.randrange(SETS)) for slice_ in range(SLICES)
               for _ in range(records_per_slice)]
    for number in range(count):
        run.request(rng.choice(records), number % 4)
    return records


def build_reset_core():
    run = Run("reset_core", 0x707)
    run.section("mixed traffic over 64 records, played across the resets")
    build_traffic(run, 16, 480)
    return run


def build_reset_reg():
    run = Run("reset_reg", 0x808)
    run.section("mixed traffic over 64 records, played across the register resets")
    build_traffic(run, 16, 320)
    return run


def build_registers():
    run = Run("registers", 0x909)
    rng = run.rng

    # Ten records per slice, half of them changed at phase 1
    others = [run.new_record(slice_, 8 + slot) for slice_ in range(SLICES) for slot in range(10)]
    pinned = [run.new_record(1, 33) for _ in range(5)]
    for index in others[::2] + pinned:
        run.change_record(index)

    run.section("phase 0 traffic for the registers, counters and cache enable")
    for number in range(160):
        run.request(rng.choice(others), number % 4, cull_rate=0.15)

    run.section("phase 0 misses on four records of slice 1 set 33, invalidated while live")
    for number in range(12):
        run.request(pinned[number % 4], number % 4, cull_rate=0.0)

    run.section("phase 1 after the new records and the invalidate")
    run.request(pinned[4], 0, phase=1, cull_rate=0.0)
    run.request(pinned[4], 1, phase=1, cull_rate=0.0)
    for number in range(8):
        run.request(pinned[number % 4], (number + 2) % 4, phase=1, cull_rate=0.0)
    for number, index in enumerate(others):
        run.request(index, number % 4, phase=1, cull_rate=0.15)
    return run


def build_fp_edges():
    run = Run("fp_edges", 0xA0A)
    rng = run.rng
    vectors = edge_vectors(random.Random(0xF9ED))
    by_label = {}
    for vector in vectors:
        by_label.setdefault(vector.label, []).append(vector)

    number = 0
    for label in sorted(by_label):
        run.section(label)
        group = by_label[label]
        picks = group if len(group) <= 10 else rng.sample(group, 10)
        for vector in picks:
            index = run.new_record(number % 4, rng.randrange(SETS), record=vector.record)
            run.shapes[index] = None
            vector.record = run.records[index]
            run.request(index, number % 4, vector=vector)
            number += 1

    # Unit vectors through the whole unit, each with its own record
    run.section("cone/LOD unit vectors: aimed, random bits and perturbed, one record each")
    _, pool = cone_lod_vectors()
    picks = []
    for label, count in (("aimed", 500), ("random_bits", 1400), ("perturbed", 1400)):
        picks += rng.sample([vector for vector in pool if vector.label == label], count)
    rng.shuffle(picks)
    for number, vector in enumerate(picks):
        index = run.new_record(number % SLICES, number // SLICES % SETS, record=vector.record)
        run.shapes[index] = None
        run.request(index, rng.randrange(4), vector=replace(vector, record=run.records[index]))

    run.section("sensitive records, one per set of every slice")
    sensitive = [run.new_record(slice_, set_, shape=sensitive_shape(rng, SENSITIVE_KINDS[set_ % 3]))
                 for slice_ in range(SLICES) for set_ in range(SETS)]
    order = sensitive[:]
    rng.shuffle(order)
    for number, index in enumerate(order):
        run.request(index, number % 4,
                    vector=sensitive_vector(rng, run.shapes[index], run.records[index]))

    run.section("sensitive hits, every port, random slices")
    for number in range(4000):
        index = rng.choice(sensitive)
        run.request(index, number % 4,
                    vector=sensitive_vector(rng, run.shapes[index], run.records[index]))

    # Too few transform indices are left for one per record, so the rest are shared in turn, and every record
    # keeps roots of its own
    shared = list(run.transforms)
    run.section("width ties, difference ties, near-path cancellations and borrows, each through every slice")
    ties = width_tie_vectors() + difference_tie_vectors() + cancellation_vectors() + borrow_vectors()
    for number, vector in enumerate(ties):
        transform = shared[number % len(shared)]
        for slice_ in range(SLICES):
            index = run.new_record(slice_, rng.randrange(SETS), record=vector.record, transform=transform)
            run.shapes[index] = None
            run.request(index, (number + slice_) % 4, vector=replace(vector, record=run.records[index]))

    run.section("product ties, one record each, slices in turn")
    for number, vector in enumerate(product_tie_vectors(800)):
        transform = shared[(len(ties) + number) % len(shared)]
        index = run.new_record(number % SLICES, rng.randrange(SETS), record=vector.record, transform=transform)
        run.shapes[index] = None
        run.request(index, rng.randrange(4), vector=replace(vector, record=run.records[index]))
    return run


def build_reorder():
    run = Run("reorder", 0xB0B)
    rng = run.rng
    touched = []

    run.section("port 0 only, first lookups miss, later ones hit")
    for number in range(300):
        if len(touched) < 8 or rng.random() < 0.12:
            index = run.new_record()
            touched.append(index)
        else:
            index = rng.choice(touched)
        run.request(index, 0)

    run.section("after a core reset: four records per slice for the held window, first touches")
    held = [[run.new_record(slice_) for _ in range(4)] for slice_ in range(SLICES)]
    for slice_ in range(SLICES):
        for index in held[slice_]:
            run.request(index, slice_)

    run.section("held window: 136 hits on each port p, all on slice p, with results held back")
    for number in range(136):
        for port in range(4):
            run.request(rng.choice(held[port]), port)
    return run


def build_credits():
    run = Run("credits", 0xC0C)
    rng = run.rng
    touched = []

    run.section("half first-time misses, half hits, every port")
    for number in range(400):
        if not touched or rng.random() < 0.5:
            index = run.new_record()
            touched.append(index)
        else:
            index = rng.choice(touched)
        run.request(index, number % 4)
    return run


BUILDERS = {
    "workload": build_workload,
    "peak": build_peak,
    "latency": build_latency,
    "conflicts": build_conflicts,
    "merge": build_merge,
    "race": build_race,
    "reset_core": build_reset_core,
    "reset_reg": build_reset_reg,
    "registers": build_registers,
    "fp_edges": build_fp_edges,
    "reorder": build_reorder,
    "credits": build_credits,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors under tests/cases.")
    parser.add_argument("--only", help="write one run (or cone_lod) only")
    arguments = parser.parse_args()
    if arguments.only in (None, "cone_lod"):
        generate_cone_lod()
    for name, builder in BUILDERS.items():
        if arguments.only in (None, name):
            builder().write()


if __name__ == "__main__":
    main()

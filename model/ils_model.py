# Lajes-ILS reference model

from dataclasses import dataclass
import math

import numpy as np

FLOAT32_MIN_NORMAL = np.float32(2.0 ** -126)
ROOT_MASK = (1 << 40) - 1


# Bit-level float helpers

def float32_from_bits(bits):
    return np.array([bits & 0xFFFFFFFF], dtype=np.uint32).view(np.float32)[0]


def float32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def float16_bits(value):
    with np.errstate(over="ignore", under="ignore", invalid="ignore"):
        return int(np.array([value], dtype=np.float16).view(np.uint16)[0])


def float16_value(bits):
    return np.array([bits & 0xFFFF], dtype=np.uint16).view(np.float16)[0]


def read_float32(bits):
    # Read subnormal inputs as zero of the same sign
    if (bits >> 23) & 0xFF == 0:
        bits &= 0x80000000
    return float32_from_bits(bits)


def read_float16(bits):
    # Widen exactly, subnormals read as zero of the same sign
    bits &= 0xFFFF
    if (bits >> 10) & 0x1F == 0:
        bits &= 0x8000
    value = np.float32(float16_value(bits))
    assert float32_bits(value) == float16_to_float32_bits(bits)
    return value


def float16_to_float32_bits(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0:
        assert fraction == 0
        return sign << 31
    if exponent == 0x1F:
        return (sign << 31) | (0xFF << 23) | (fraction << 13)
    return (sign << 31) | ((exponent - 15 + 127) << 23) | (fraction << 13)


def is_subnormal(value):
    return value != 0 and abs(value) < FLOAT32_MIN_NORMAL


def flush(value):
    # Replace a subnormal result by a zero of its sign
    assert type(value) is np.float32
    if is_subnormal(value):
        return np.float32(-0.0) if np.signbit(value) else np.float32(0.0)
    return value


# Binary32 operations with flushing

def multiply(a, b):
    with np.errstate(over="ignore", under="ignore", invalid="ignore"):
        return flush(np.float32(a) * np.float32(b))


def add(a, b):
    with np.errstate(over="ignore", under="ignore", invalid="ignore"):
        return flush(np.float32(a) + np.float32(b))


def subtract(a, b):
    with np.errstate(over="ignore", under="ignore", invalid="ignore"):
        return flush(np.float32(a) - np.float32(b))


# Field layouts

@dataclass
class Request:
    tag: int
    index: int
    distance: int
    spread: int
    width: int
    mask: int
    random: int


@dataclass
class Record:
    roots: tuple
    thresholds: tuple
    scale: int
    transform: int
    mask: int
    reserved: int = 0


def decode_request(word):
    return Request(
        tag=(word >> 116) & 0xFFF,
        index=(word >> 80) & ((1 << 36) - 1),
        distance=(word >> 48) & 0xFFFFFFFF,
        spread=(word >> 32) & 0xFFFF,
        width=(word >> 16) & 0xFFFF,
        mask=(word >> 8) & 0xFF,
        random=word & 0xFF,
    )


def encode_request(request):
    return ((request.tag & 0xFFF) << 116
            | (request.index & ((1 << 36) - 1)) << 80
            | (request.distance & 0xFFFFFFFF) << 48
            | (request.spread & 0xFFFF) << 32
            | (request.width & 0xFFFF) << 16
            | (request.mask & 0xFF) << 8
            | (request.random & 0xFF))


def decode_record(word):
    return Record(
        roots=tuple((word >> (40 * lod)) & ROOT_MASK for lod in range(4)),
        thresholds=tuple((word >> (160 + 16 * i)) & 0xFFFF for i in range(3)),
        scale=(word >> 208) & 0xFFFF,
        transform=(word >> 224) & 0xFFF,
        mask=(word >> 236) & 0xFF,
        reserved=(word >> 244) & 0xFFF,
    )


def encode_record(record):
    word = 0
    for lod, root in enumerate(record.roots):
        word |= (root & ROOT_MASK) << (40 * lod)
    for i, threshold in enumerate(record.thresholds):
        word |= (threshold & 0xFFFF) << (160 + 16 * i)
    word |= (record.scale & 0xFFFF) << 208
    word |= (record.transform & 0xFFF) << 224
    word |= (record.mask & 0xFF) << 236
    word |= (record.reserved & 0xFFF) << 244
    return word


# Selection

@dataclass
class Trace:
    culled: bool
    width: np.float32 = None
    reached: int = 0
    position: np.float32 = None
    band: bool = False
    lod: int = 0
    selection: int = 0


def trace_selection(distance, spread, width, mask, random, record):
    if isinstance(record, int):
        record = decode_record(record)
    if (mask & record.mask) == 0:
        return Trace(culled=True)

    # Cone width at the hit
    t = read_float32(distance)
    cone_width = add(read_float16(width), multiply(t, read_float16(spread)))

    # Thresholds reached
    thresholds = [read_float16(bits) for bits in record.thresholds]
    reached = sum(1 for threshold in thresholds if cone_width >= threshold)
    if reached == 0:
        trace = Trace(culled=False, width=cone_width, reached=0, lod=0)
    else:
        # Band position above the reached threshold
        scale = read_float16(record.scale)
        position = multiply(subtract(cone_width, thresholds[reached - 1]), scale)
        scale_usable = bool(scale > 0) and bool(np.isfinite(scale))
        band = scale_usable and bool(position < np.float32(256.0))
        lod = reached
        if band:
            floor_position = -math.inf if np.isneginf(position) else math.floor(float(position))
            if not random < floor_position:
                lod = reached - 1
        trace = Trace(culled=False, width=cone_width, reached=reached,
                      position=position, band=band, lod=lod)

    trace.selection = (record.transform << 40) | record.roots[trace.lod]
    return trace


def select(distance, spread, width, mask, random, record):
    """Return {transform[11:0], root[39:0]}, or 0 for a culled request."""
    return trace_selection(distance, spread, width, mask, random, record).selection


def result(request_word, record_word):
    """Return the 64-bit result word for a request and the record it names."""
    request = decode_request(request_word)
    selection = select(request.distance, request.spread, request.width,
                       request.mask, request.random, record_word)
    return (request.tag << 52) | selection

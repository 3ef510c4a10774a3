# Lajes-ILS reference model tests

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ils_model as model  # noqa: E402
from ils_model import Record, Request  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
SMALLEST_NORMAL = Fraction(1, 2 ** 126)
QUANTUM_SUBNORMAL = Fraction(1, 2 ** 149)
OVERFLOW = Fraction(2 ** 128)


def h(value):
    return model.float16_bits(value)


def f(value):
    return model.float32_bits(value)


def record(thresholds=(1.0, 2.0, 4.0), scale=64.0, mask=0xFF, transform=0x5A5):
    return Record(roots=(0x10_0000_0001, 0x20_0000_0002, 0x30_0000_0003, 0x40_0000_0004),
                  thresholds=tuple(h(value) for value in thresholds), scale=h(scale),
                  transform=transform, mask=mask)


def lod_of(selection, chosen_record):
    root = selection & model.ROOT_MASK
    return chosen_record.roots.index(root)


# Exact binary32 arithmetic on fractions, the independent implementation
#
# A value is ("nan",), ("inf", sign) or ("finite", magnitude, sign), with
# sign 1 for negative, so that signed zeros stay apart.

def exact_from_float32_bits(bits, flush_input=True):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        magnitude = Fraction(0) if flush_input else Fraction(fraction) * QUANTUM_SUBNORMAL
        return ("finite", magnitude, sign)
    return ("finite", Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150), sign)


def exact_from_float16_bits(bits):
    sign = bits >> 15 & 1
    exponent = bits >> 10 & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0x1F:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("finite", Fraction(0), sign)
    return ("finite", Fraction(0x400 | fraction) * Fraction(2) ** (exponent - 25), sign)


def round_exact(magnitude, sign, flush_result=True):
    """Round an exact magnitude to binary32, nearest even, then flush subnormals."""
    if magnitude == 0:
        return ("finite", Fraction(0), sign)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    quantum = QUANTUM_SUBNORMAL if exponent < -126 else Fraction(2) ** (exponent - 23)
    scaled = magnitude / quantum
    whole = math.floor(scaled)
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * quantum
    if rounded >= OVERFLOW:
        return ("inf", sign)
    if flush_result and rounded < SMALLEST_NORMAL:
        rounded = Fraction(0)
    return ("finite", rounded, sign)


def signed(value):
    return -value[1] if value[2] else value[1]


def exact_multiply(a, b, rounding=round_exact):
    if a[0] == "nan" or b[0] == "nan":
        return ("nan",)
    sign = a[-1] ^ b[-1]
    if a[0] == "inf" or b[0] == "inf":
        other = b if a[0] == "inf" else a
        if other[0] == "finite" and other[1] == 0:
            return ("nan",)
        return ("inf", sign)
    return rounding(a[1] * b[1], sign)


def exact_add(a, b, rounding=round_exact):
    if a[0] == "nan" or b[0] == "nan":
        return ("nan",)
    if a[0] == "inf" and b[0] == "inf":
        return ("inf", a[1]) if a[1] == b[1] else ("nan",)
    if a[0] == "inf" or b[0] == "inf":
        return a if a[0] == "inf" else b
    total = signed(a) + signed(b)
    if total == 0:
        return ("finite", Fraction(0), a[2] & b[2])
    return rounding(abs(total), 1 if total < 0 else 0)


def exact_negate(a):
    if a[0] == "nan":
        return a
    if a[0] == "inf":
        return ("inf", a[1] ^ 1)
    return ("finite", a[1], a[2] ^ 1)


def extended(a):
    if a[0] == "inf":
        return -math.inf if a[1] else math.inf
    return signed(a)


def exact_at_least(a, b):
    if a[0] == "nan" or b[0] == "nan":
        return False
    return extended(a) >= extended(b)


def exact_to_float32_bits(value):
    if value[0] == "nan":
        return 0x7FC00000
    if value[0] == "inf":
        return 0xFF800000 if value[1] else 0x7F800000
    bits = f(float(value[1]))
    return bits | (value[2] << 31)


def exact_select(distance, spread, width, mask, random_byte, chosen_record):
    """Independent implementation of the selection, on fractions."""
    if mask & chosen_record.mask == 0:
        return 0
    product = exact_multiply(exact_from_float32_bits(distance), exact_from_float16_bits(spread))
    cone_width = exact_add(exact_from_float16_bits(width), product)
    thresholds = [exact_from_float16_bits(bits) for bits in chosen_record.thresholds]
    reached = sum(exact_at_least(cone_width, threshold) for threshold in thresholds)
    lod = reached
    if reached:
        difference = exact_add(cone_width, exact_negate(thresholds[reached - 1]))
        scale = exact_from_float16_bits(chosen_record.scale)
        position = exact_multiply(difference, scale)
        scale_usable = scale[0] == "finite" and scale[2] == 0 and scale[1] > 0
        if scale_usable and position[0] != "nan" and extended(position) < 256:
            if not (position[0] == "finite" and random_byte < math.floor(signed(position))):
                lod = reached - 1
    return chosen_record.transform << 40 | chosen_record.roots[lod]


# Operand pairs for the rounding cross-check

def random_float32_bits(rng, low_exponent, high_exponent):
    exponent = rng.randint(low_exponent, high_exponent)
    sign = rng.randrange(2)
    fraction = rng.randrange(1 << 23)
    if rng.random() < 0.1:
        fraction = rng.choice((0, 1, (1 << 23) - 1, 1 << 22))
    return sign << 31 | exponent << 23 | fraction


def operand_pairs(rng, count):
    pairs = []
    for _ in range(count):
        kind = rng.randrange(6)
        if kind == 0:
            # anywhere in the normal range
            a = random_float32_bits(rng, 1, 254)
            b = random_float32_bits(rng, 1, 254)
        elif kind == 1:
            # products around the smallest normal
            a = random_float32_bits(rng, 1, 200)
            exponent = 128 + rng.randint(-4, 1) - (a >> 23 & 0xFF)
            exponent = min(max(exponent, 1), 254)
            b = random_float32_bits(rng, exponent, exponent)
        elif kind == 2:
            # products around overflow
            a = random_float32_bits(rng, 127, 254)
            exponent = 381 + rng.randint(-1, 1) - (a >> 23 & 0xFF)
            exponent = min(max(exponent, 1), 254)
            b = random_float32_bits(rng, exponent, exponent)
        elif kind == 3:
            # sums and differences near the smallest normal
            a = random_float32_bits(rng, 1, 3)
            b = random_float32_bits(rng, 1, 3)
        elif kind == 4:
            # near cancellation
            a = random_float32_bits(rng, 1, 254)
            b = (a ^ 0x80000000) + rng.randint(-3, 3)
            b &= 0xFFFFFFFF
            if b >> 23 & 0xFF in (0, 0xFF):
                b = a ^ 0x80000000
        else:
            # far apart exponents, sticky bits in the sum
            a = random_float32_bits(rng, 100, 160)
            b = random_float32_bits(rng, 60, 130)
        if rng.random() < 0.02:
            a = rng.choice((0x00000000, 0x80000000))
        pairs.append((a, b))
    return pairs


def product_pairs_near_smallest_normal(rng, count):
    """Pairs whose exact product lies within a few quanta of 2^-126."""
    pairs = []
    while len(pairs) < count:
        spread = model.float16_value(rng.randrange(0x3400, 0x3C00))
        target = np.float32(float(SMALLEST_NORMAL / Fraction(float(spread))))
        for _ in range(rng.randint(-4, 4) + 4):
            target = np.nextafter(target, np.float32(0))
        sign = rng.randrange(2) << 31
        pairs.append((f(target) | sign, f(np.float32(spread))))
    return pairs


def model_operation(name):
    return {"multiply": model.multiply, "add": model.add, "subtract": model.subtract}[name]


def exact_operation(name, a, b):
    if name == "multiply":
        return exact_multiply(a, b)
    if name == "add":
        return exact_add(a, b)
    return exact_add(a, exact_negate(b))


def cross_check(operation_name, function, pairs):
    """Return the pairs on which the function differs from exact rounding."""
    mismatches = []
    for a, b in pairs:
        got = function(model.float32_from_bits(a), model.float32_from_bits(b))
        assert type(got) is np.float32
        expected = exact_operation(operation_name, exact_from_float32_bits(a, flush_input=False),
                                   exact_from_float32_bits(b, flush_input=False))
        if f(got) != exact_to_float32_bits(expected):
            if not (np.isnan(got) and expected[0] == "nan"):
                mismatches.append((a, b, f(got), exact_to_float32_bits(expected)))
    return mismatches


def truncating_multiply(a, b):
    exact = np.float64(a) * np.float64(b)
    with np.errstate(over="ignore"):
        nearest = np.float32(exact)
    if abs(np.float64(nearest)) > abs(exact):
        nearest = np.nextafter(nearest, np.float32(0))
    return model.flush(np.float32(nearest))


def flush_before_rounding_multiply(a, b):
    exact = np.float64(a) * np.float64(b)
    if exact != 0 and abs(exact) < 2.0 ** -126:
        return np.float32(math.copysign(0.0, exact))
    with np.errstate(over="ignore"):
        return np.float32(exact)


def unflushed_add(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        return np.float32(a) + np.float32(b)


# Rounding and flushing against exact arithmetic

@pytest.mark.parametrize("operation_name", ["multiply", "add", "subtract"])
def test_operations_match_exact_rounding(operation_name):
    rng = random.Random(20 + len(operation_name))
    pairs = operand_pairs(rng, 40000)
    if operation_name == "multiply":
        pairs += product_pairs_near_smallest_normal(rng, 4000)
    mismatches = cross_check(operation_name, model_operation(operation_name), pairs)
    print(f"{operation_name}: {len(pairs)} pairs, {len(mismatches)} mismatches")
    assert mismatches == []


def test_pairs_reach_every_result_class():
    rng = random.Random(7)
    pairs = operand_pairs(rng, 20000) + product_pairs_near_smallest_normal(rng, 2000)
    classes = set()
    for a, b in pairs:
        operand_a = exact_from_float32_bits(a, flush_input=False)
        operand_b = exact_from_float32_bits(b, flush_input=False)
        exact = operand_a[1] * operand_b[1]
        unflushed = round_exact(exact, 0, flush_result=False) if exact else ("finite", 0, 0)
        if unflushed[0] == "inf":
            classes.add("overflow")
        elif exact and exact < SMALLEST_NORMAL <= unflushed[1]:
            classes.add("rounds up to smallest normal")
        elif 0 < unflushed[1] < SMALLEST_NORMAL:
            classes.add("flushed subnormal")
        elif unflushed[1] >= SMALLEST_NORMAL:
            classes.add("normal")
    assert classes == {"overflow", "rounds up to smallest normal", "flushed subnormal", "normal"}


def test_cross_check_catches_truncation():
    rng = random.Random(3)
    mismatches = cross_check("multiply", truncating_multiply, operand_pairs(rng, 2000))
    print(f"truncating multiply: {len(mismatches)} mismatches")
    assert len(mismatches) > 100


def test_cross_check_catches_flush_before_rounding():
    rng = random.Random(4)
    pairs = product_pairs_near_smallest_normal(rng, 2000)
    mismatches = cross_check("multiply", flush_before_rounding_multiply, pairs)
    print(f"flush before rounding: {len(mismatches)} mismatches")
    assert mismatches


def test_cross_check_catches_missing_flush():
    rng = random.Random(5)
    mismatches = cross_check("add", unflushed_add, operand_pairs(rng, 4000))
    print(f"add without flush: {len(mismatches)} mismatches")
    assert mismatches


def test_float32_arithmetic_has_gradual_underflow():
    # The flush must see the IEEE result, so the host must not flush by itself
    tiny = np.float32(2.0 ** -140) * np.float32(2.0 ** -2)
    assert type(tiny) is np.float32
    assert tiny == np.float32(2.0 ** -142)
    assert model.multiply(np.float32(2.0 ** -140), np.float32(2.0 ** -2)) == 0


# Hand-worked cases

def test_cone_width_and_band():
    # w = 1.0 + 2.5 * 0.5 = 2.25 reaches 1.0 and 2.0, so n = 2 and thr = 2.0
    # p = (2.25 - 2.0) * 64 = 16, so random 15 takes LOD 2 and random 16 LOD 1
    chosen = record()
    for random_byte, lod in ((0, 2), (15, 2), (16, 1), (255, 1)):
        trace = model.trace_selection(f(2.5), h(0.5), h(1.0), 0x01, random_byte, chosen)
        assert float(trace.width) == 2.25
        assert trace.reached == 2 and float(trace.position) == 16.0 and trace.band
        assert trace.lod == lod
        assert trace.selection == 0x5A5 << 40 | chosen.roots[lod]


def test_lod_without_band():
    # w = 5.0 is 1.0 above thr = 4.0, p = 64 * 1.0 = 64 is inside the band
    # w = 9.0 gives p = 5 * 64 = 320, past the band, so LOD 3 for any random byte
    chosen = record()
    assert lod_of(model.select(f(5.0), h(1.0), h(0.0), 1, 63, chosen), chosen) == 3
    assert lod_of(model.select(f(5.0), h(1.0), h(0.0), 1, 64, chosen), chosen) == 2
    assert lod_of(model.select(f(9.0), h(1.0), h(0.0), 1, 255, chosen), chosen) == 3
    assert lod_of(model.select(f(0.5), h(1.0), h(0.0), 1, 0, chosen), chosen) == 0


def test_multiply_rounds_to_nearest():
    # (1 + 2^-23) * (1 + 2^-10) = 1 + 2^-10 + 2^-23 + 2^-33, and 2^-33 is below half an ulp
    product = model.multiply(model.float32_from_bits(0x3F800001), model.read_float16(0x3C01))
    assert f(product) == 0x3F802001


def test_add_ties_to_even():
    # 1 + 2^-24 is halfway between 1 and 1 + 2^-23 and goes to the even 1
    # 1 + 3 * 2^-24 is halfway between 1 + 2^-23 and 1 + 2^-22 and goes to 1 + 2^-22
    one = np.float32(1.0)
    assert f(model.add(one, np.float32(2.0 ** -24))) == 0x3F800000
    assert f(model.add(one, np.float32(3 * 2.0 ** -24))) == 0x3F800002
    trace = model.trace_selection(f(3 * 2.0 ** -24), h(1.0), h(1.0), 1, 0, record())
    assert f(trace.width) == 0x3F800002


def test_product_rounding_up_to_smallest_normal_is_kept():
    # t = 11184810 * 2^-149 and 0.75 * t = (2^23 - 0.5) * 2^-149, a tie that goes to the even 2^23
    t = 11184810 * 2.0 ** -149
    assert f(model.multiply(np.float32(t), np.float32(0.75))) == 0x00800000
    # 11184809 * 0.75 = 2^23 - 1.25 rounds to 2^23 - 1, a subnormal, which is flushed
    t_low = 11184809 * 2.0 ** -149
    assert f(model.multiply(np.float32(t_low), np.float32(0.75))) == 0x00000000
    assert f(model.multiply(np.float32(t_low), np.float32(-0.75))) == 0x80000000

    # Seen at the result: with thresholds 0, 1, 2 the negative smallest normal misses 0
    flat = record(thresholds=(0.0, 1.0, 2.0), scale=0.0)
    assert lod_of(model.select(f(t), h(-0.75), h(0.0), 1, 0, flat), flat) == 0
    assert lod_of(model.select(f(t_low), h(-0.75), h(0.0), 1, 0, flat), flat) == 1


def test_subnormal_inputs_read_as_signed_zero():
    flat = record(thresholds=(0.0, 1.0, 2.0), scale=0.0)
    # -2^-127 * 65504 would be a negative normal, but the distance reads as -0
    assert lod_of(model.select(0x80400000, h(65504.0), h(0.0), 1, 0, flat), flat) == 1
    # a subnormal spread reads as 0, so w = width = 1.5
    assert lod_of(model.select(f(1e30), 0x0001, h(1.5), 1, 0, flat), flat) == 2
    # a subnormal threshold reads as 0, which w = 0 reaches
    raised = Record(roots=flat.roots, thresholds=(0x0001, h(1.0), h(2.0)), scale=0,
                    transform=1, mask=0xFF)
    assert lod_of(model.select(0, h(1.0), 0, 1, 0, raised), raised) == 1
    # FP16 fields widen exactly, and a negative subnormal reads as -0
    assert f(model.read_float16(0x8001)) == 0x80000000
    assert f(model.read_float16(0x3C01)) == 0x3F802000


def test_nan_infinity_and_signed_zero():
    chosen = record()
    # NaN distance and inf * 0 give a NaN width, which reaches nothing
    assert lod_of(model.select(0x7FC00000, h(1.0), h(3.0), 1, 0, chosen), chosen) == 0
    assert lod_of(model.select(0x7F800000, h(0.0), h(3.0), 1, 0, chosen), chosen) == 0
    # +inf reaches every finite threshold and its band position is +inf
    assert lod_of(model.select(0x7F800000, h(1.0), h(0.0), 1, 0, chosen), chosen) == 3
    # -0 equals +0
    flat = record(thresholds=(0.0, 1.0, 2.0), scale=0.0)
    assert lod_of(model.select(0x80000000, h(1.0), 0x8000, 1, 0, flat), flat) == 1
    # a NaN thr gives a NaN position, so the band is off and LOD n is chosen
    nan_middle = Record(roots=chosen.roots, thresholds=(h(1.0), 0x7E00, h(4.0)),
                        scale=h(64.0), transform=1, mask=0xFF)
    trace = model.trace_selection(f(4.0), h(1.0), 0, 1, 255, nan_middle)
    assert trace.reached == 2 and np.isnan(trace.position) and trace.lod == 2


def test_scale_disables_band():
    # w = 2.0 sits at p = 0 of thr = 2.0, where a usable scale picks the finer LOD 1
    for scale in (0x0000, 0x8000, 0x0001, 0xBC00, 0x7C00, 0xFC00, 0x7E00):
        chosen = Record(roots=record().roots, thresholds=(h(1.0), h(2.0), h(4.0)),
                        scale=scale, transform=1, mask=0xFF)
        assert lod_of(model.select(f(2.0), h(1.0), 0, 1, 255, chosen), chosen) == 2
    chosen = record(scale=1024.0)
    assert lod_of(model.select(f(2.0), h(1.0), 0, 1, 255, chosen), chosen) == 1


def test_band_edges():
    # scale 1 and thr = 1, so p = w - 1
    chosen = record(thresholds=(1.0, 600.0, 1200.0), scale=1.0)
    cases = [(1.0, 0, 0), (2.0, 0, 1), (2.0, 1, 0), (256.0, 254, 1), (256.0, 255, 0),
             (256.99, 254, 1), (256.99, 255, 0), (257.0, 255, 1), (257.0, 0, 1)]
    for width, random_byte, lod in cases:
        got = model.select(f(width), h(1.0), 0, 1, random_byte, chosen)
        assert lod_of(got, chosen) == lod, (width, random_byte)


def test_non_ascending_thresholds_follow_the_count():
    # thresholds 3, 1, 2 and w = 1.5 reach only threshold 1, so n = 1 and thr = threshold 0 = 3
    # p = (1.5 - 3) * 64 = -96 is inside the band and no random byte is below it, so LOD 0
    chosen = record(thresholds=(3.0, 1.0, 2.0), scale=64.0)
    trace = model.trace_selection(f(1.5), h(1.0), 0, 1, 0, chosen)
    assert trace.reached == 1 and float(trace.position) == -96.0 and trace.lod == 0
    # w = 2.5 reaches 1 and 2, thr = threshold 1 = 1, p = 1.5 * 64 = 96
    trace = model.trace_selection(f(2.5), h(1.0), 0, 1, 95, chosen)
    assert trace.reached == 2 and float(trace.position) == 96.0 and trace.lod == 2


def test_cull_and_result_fields():
    chosen = record(mask=0b1010_0000)
    request = Request(tag=0xABC, index=0x9_8765_4321, distance=f(2.5), spread=h(0.5),
                      width=h(1.0), mask=0b0101_1111, random=0)
    word = model.encode_request(request)
    assert model.decode_request(word) == request
    assert model.result(word, model.encode_record(chosen)) == 0xABC << 52
    request.mask = 0b0010_0000
    expected = 0xABC << 52 | 0x5A5 << 40 | chosen.roots[2]
    assert model.result(model.encode_request(request), model.encode_record(chosen)) == expected


def test_record_layout():
    chosen = Record(roots=(1, 2, 3, 4), thresholds=(0x1111, 0x2222, 0x3333), scale=0x4444,
                    transform=0x555, mask=0x66, reserved=0x777)
    word = model.encode_record(chosen)
    assert word & model.ROOT_MASK == 1
    assert word >> 120 & model.ROOT_MASK == 4
    assert word >> 160 & 0xFFFF == 0x1111
    assert word >> 208 & 0xFFFF == 0x4444
    assert word >> 224 & 0xFFF == 0x555
    assert word >> 236 & 0xFF == 0x66
    assert word >> 244 == 0x777
    assert model.decode_record(word) == chosen


# Generated files against the model and the exact implementation

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cone_lod_vectors_match_exact_implementation():
    folder = REPOSITORY / "tests" / "cases" / "cone_lod"
    lines = (folder / "vectors.hex").read_text().split()
    assert len(lines) >= 20000
    assert read_hex(folder / "counts.hex") == [len(lines)]
    mismatches = 0
    for text in lines:
        assert len(text) == 97
        value = int(text, 16)
        expected = value & ((1 << 52) - 1)
        record_word = value >> 52 & ((1 << 256) - 1)
        random_byte = value >> 308 & 0xFF
        mask = value >> 316 & 0xFF
        width = value >> 324 & 0xFFFF
        spread = value >> 340 & 0xFFFF
        distance = value >> 356
        chosen = model.decode_record(record_word)
        exact = exact_select(distance, spread, width, mask, random_byte, chosen)
        numeric = model.select(distance, spread, width, mask, random_byte, record_word)
        mismatches += exact != expected or numeric != expected
    assert mismatches == 0


RUNS = ["workload", "peak", "latency", "conflicts", "merge", "race", "reset_core", "reset_reg",
        "registers", "fp_edges", "reorder", "credits"]


@pytest.mark.parametrize("run", RUNS)
def test_run_files_match_model(run):
    folder = REPOSITORY / "tests" / "cases" / run
    requests = (folder / "requests.hex").read_text().split()
    records = {value >> 256: value & ((1 << 256) - 1) for value in read_hex(folder / "records.hex")}
    changes = {}
    if (folder / "records_1.hex").exists():
        changes = {value >> 256: value & ((1 << 256) - 1)
                   for value in read_hex(folder / "records_1.hex")}
    assert read_hex(folder / "counts.hex") == [len(requests), len(records), len(changes)]
    tags = set()
    for text in requests:
        assert len(text) == 66
        value = int(text, 16)
        expected_b = value & ((1 << 64) - 1)
        expected_a = value >> 64 & ((1 << 64) - 1)
        request = value >> 128 & ((1 << 128) - 1)
        phase = value >> 260
        fields = model.decode_request(request)
        tags.add(fields.tag)
        old = records[fields.index]
        new = changes.get(fields.index, old)
        assert expected_b == model.result(request, new)
        assert expected_b == fields.tag << 52 | exact_select(
            fields.distance, fields.spread, fields.width, fields.mask, fields.random,
            model.decode_record(new))
        assert expected_a == (model.result(request, old) if phase == 0 else expected_b)
    if len(requests) <= 4096:
        assert len(tags) == len(requests)

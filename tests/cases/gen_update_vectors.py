#!/usr/bin/env python3
# Update vector generator

import argparse
import math
import random
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

import numpy as np

SEED = 20250
RANDOM_VECTORS = 3000

F32 = np.float32
FP32_QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
MIN_NORMAL = 2.0 ** -126

# Each rounding event that the vectors must contain, with its least count
COVERAGE_MINIMUM = {
    "beta_m.tie": 20,
    "beta_m.inexact": 200,
    "beta_m.flush": 20,
    "beta_m.up_to_min_normal": 4,
    "beta_m.flush_at_boundary": 2,
    "beta_m.overflow": 10,
    "add_g.tie": 20,
    "add_g.inexact": 200,
    "add_g.exact_zero": 10,
    "add_g.flush": 5,
    "add_g.overflow": 5,
    "add_g.far": 20,
    "add_g.cancel": 20,
    "eta_m.tie": 20,
    "eta_m.inexact": 200,
    "eta_m.flush": 20,
    "eta_m.up_to_min_normal": 4,
    "eta_m.flush_at_boundary": 2,
    "eta_m.overflow": 10,
    "sub_w.tie": 20,
    "sub_w.inexact": 200,
    "sub_w.exact_zero": 10,
    "sub_w.flush": 5,
    "sub_w.overflow": 5,
    "sub_w.far": 20,
    "sub_w.cancel": 20,
    "bf16_m.tie": 20,
    "bf16_m.overflow": 3,
    "bf16_m.double_rounding": 5,
    "bf16_w.tie": 20,
    "bf16_w.overflow": 3,
    "bf16_w.double_rounding": 5,
    "beta_m.tie_visible.high": 20,
    "beta_m.tie_visible.low": 20,
    "beta_m.inexact_visible": 50,
    "eta_m.tie_visible.high": 20,
    "eta_m.tie_visible.low": 20,
    "eta_m.inexact_visible": 50,
    "add_g.tie_visible.up": 20,
    "add_g.tie_visible.same": 20,
    "add_g.tie_visible.down": 20,
    "add_g.inexact_visible": 50,
    "sub_w.tie_visible.up": 20,
    "sub_w.tie_visible.same": 20,
    "sub_w.tie_visible.down": 20,
    "sub_w.inexact_visible": 50,
    "input.subnormal": 50,
    "input.nan": 50,
    "input.inf": 50,
    "input.negative_zero": 50,
    "result.nan": 50,
    "result.inf": 20,
    "result.negative_zero": 10,
}


# bit patterns and values

def f32_from_bits(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def f32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def widen(bf16_bits):
    return f32_from_bits(bf16_bits << 16)


def flush(value):
    if value != 0 and abs(value) < MIN_NORMAL:
        return F32(math.copysign(0.0, float(value)))
    return value


def canonical(value):
    if np.isnan(value):
        return f32_from_bits(FP32_QNAN)
    return value


def exact(value):
    return Fraction(float(value))


# binary32 operations with the flush rules

def mul(a, b):
    a = flush(a)
    b = flush(b)
    with np.errstate(all="ignore"):
        result = a * b

    # numpy rounds a product below 2^-126 on the subnormal grid, not to 24
    # bits, so such a product is formed again 2^64 higher, where it is normal.
    if a != 0 and b != 0 and np.isfinite(result) and abs(result) <= MIN_NORMAL:
        with np.errstate(all="ignore"):
            scaled = a * (b * F32(2.0 ** 64))
        if abs(scaled) < 2.0 ** -62:
            sign = np.signbit(a) != np.signbit(b)
            return F32(-0.0) if sign else F32(0.0)
        result = scaled * F32(2.0 ** -64)
    return canonical(result)


def add(a, b):
    a = flush(a)
    b = flush(b)
    with np.errstate(all="ignore"):
        result = a + b

    # A sum of two normal numbers that lies below 2^-126 is a multiple of
    # 2^-149 and therefore exact, so flushing numpy's subnormal is enough.
    return canonical(flush(result))


def sub(a, b):
    a = flush(a)
    b = flush(b)
    with np.errstate(all="ignore"):
        result = a - b
    return canonical(flush(result))


def to_bf16(value):
    if np.isnan(value):
        return BF16_QNAN
    bits = f32_bits(value)
    sign = bits & 0x80000000
    if np.isinf(value) or value == 0:
        return bits >> 16

    # round the significand to 8 bits by Python's round, which ties to even
    fraction, exponent = math.frexp(abs(float(value)))
    magnitude = math.ldexp(round(fraction * 256), exponent - 8)
    if magnitude >= 2.0 ** 128:
        return (sign >> 16) | 0x7F80
    if magnitude < MIN_NORMAL:
        return sign >> 16
    rounded = f32_bits(F32(magnitude))
    assert rounded & 0xFFFF == 0
    return (sign | rounded) >> 16


def update(weight, momentum, gradient, beta, eta, override=None):
    """Return {w', m'} in BF16; override = (step, value) replaces one binary32 step."""
    steps = {}

    def step(name, value):
        if override is not None and override[0] == name:
            value = override[1]
        steps[name] = value
        return value

    beta_m = step("beta_m", mul(f32_from_bits(beta), flush(widen(momentum))))
    momentum_next = step("add_g", add(beta_m, flush(widen(gradient))))
    eta_m = step("eta_m", mul(f32_from_bits(eta), momentum_next))
    weight_next = step("sub_w", sub(flush(widen(weight)), eta_m))
    return to_bf16(weight_next), to_bf16(momentum_next)


# rounding events, from exact rational arithmetic

def round_exact(value, bits=24):
    """Return (rounded, tie, inexact) for an exact nonzero rational."""
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    unit = Fraction(2) ** (exponent - bits + 1)
    scaled = magnitude / unit
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    tie = rest == Fraction(1, 2)
    if rest > Fraction(1, 2) or (tie and whole % 2 == 1):
        whole += 1
    rounded = whole * unit
    return (rounded if value > 0 else -rounded), tie, rest != 0


def other_neighbour(value, rounded):
    """The binary32 neighbour of an inexact exact value that rounding did not pick."""
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    unit = Fraction(2) ** (exponent - 23)
    low = (magnitude // unit) * unit
    other = low + unit if abs(rounded) == low else low
    if other >= Fraction(2) ** 128:
        return F32(math.copysign(math.inf, value))
    if other < Fraction(2) ** -126:
        return F32(math.copysign(0.0, value))
    return F32(float(other) if value > 0 else -float(other))


def classify_operation(name, a, b, result, kind, vector, events):
    """Record the rounding events of one operation and check its result."""
    a = flush(a)
    b = flush(b)
    if not (np.isfinite(a) and np.isfinite(b)) or np.isnan(result):
        return
    if kind == "mul":
        value = exact(a) * exact(b)
    elif kind == "add":
        value = exact(a) + exact(b)
    else:
        value = exact(a) - exact(b)
    if value == 0:
        if a != 0 and b != 0 and kind != "mul":
            events[name + ".exact_zero"] += 1
        return
    rounded, tie, inexact = round_exact(value)
    if tie:
        events[name + ".tie"] += 1
    if inexact:
        events[name + ".inexact"] += 1
    if abs(rounded) >= Fraction(2) ** 128:
        events[name + ".overflow"] += 1
        assert np.isinf(result), (name, a, b)
        return
    if abs(rounded) < Fraction(2) ** -126:
        events[name + ".flush"] += 1
        if abs(rounded) == Fraction(2) ** -126 - Fraction(2) ** -150:
            events[name + ".flush_at_boundary"] += 1
        assert result == 0, (name, a, b)
        return
    if abs(value) < Fraction(2) ** -126:
        events[name + ".up_to_min_normal"] += 1
    assert exact(result) == rounded, (name, a, b, result, rounded)

    # a wrong rounding decision that the BF16 results would show
    if inexact:
        operands = tuple(int(x) for x in vector[:5])
        if update(*operands, override=(name, other_neighbour(value, rounded))) != tuple(vector[5:]):
            visible = name + (".tie_visible" if tie else ".inexact_visible")
            events[visible] += 1

            # products of significands from 2 up, and below 2
            if kind == "mul":
                half = Fraction(2) ** (math.frexp(float(a))[1] + math.frexp(float(b))[1] - 1)
                events[visible + (".high" if abs(value) >= half else ".low")] += 1

            # sums that carry, keep or lose the larger exponent
            if kind != "mul" and a != 0 and b != 0:
                larger = max(math.frexp(float(a))[1], math.frexp(float(b))[1])
                place = math.frexp(float(rounded))[1]
                events[visible + (".up" if place > larger else ".same" if place == larger else ".down")] += 1

    # large exponent differences and cancellation in the adds
    if kind != "mul" and a != 0 and b != 0:
        exponent_a = math.frexp(float(a))[1]
        exponent_b = math.frexp(float(b))[1]
        if abs(exponent_a - exponent_b) > 24:
            events[name + ".far"] += 1
        if math.frexp(float(result))[1] <= max(exponent_a, exponent_b) - 8:
            events[name + ".cancel"] += 1


def classify_bf16(name, value, result, events):
    if not np.isfinite(value) or value == 0:
        return
    bits = f32_bits(value)
    if bits & 0xFFFF == 0x8000:
        events[name + ".tie"] += 1
    if (result & 0x7FFF) == 0x7F80:
        events[name + ".overflow"] += 1


def classify(vector, events):
    weight, momentum, gradient, beta, eta, weight_out, momentum_out = vector
    inputs32 = [widen(weight), widen(momentum), widen(gradient), f32_from_bits(beta), f32_from_bits(eta)]
    for value in inputs32:
        if value != 0 and abs(value) < MIN_NORMAL:
            events["input.subnormal"] += 1
        if np.isnan(value):
            events["input.nan"] += 1
        if np.isinf(value):
            events["input.inf"] += 1
        if value == 0 and np.signbit(value):
            events["input.negative_zero"] += 1
    for result in (weight_out, momentum_out):
        if result == BF16_QNAN:
            events["result.nan"] += 1
        if (result & 0x7FFF) == 0x7F80:
            events["result.inf"] += 1
        if result == 0x8000:
            events["result.negative_zero"] += 1

    # replay the steps
    m32 = flush(inputs32[1])
    beta_m = mul(inputs32[3], m32)
    classify_operation("beta_m", inputs32[3], m32, beta_m, "mul", vector, events)
    momentum_next = add(beta_m, flush(inputs32[2]))
    classify_operation("add_g", beta_m, inputs32[2], momentum_next, "add", vector, events)
    eta_m = mul(inputs32[4], momentum_next)
    classify_operation("eta_m", inputs32[4], momentum_next, eta_m, "mul", vector, events)
    weight_next = sub(flush(inputs32[0]), eta_m)
    classify_operation("sub_w", inputs32[0], eta_m, weight_next, "sub", vector, events)
    classify_bf16("bf16_m", momentum_next, momentum_out, events)
    classify_bf16("bf16_w", weight_next, weight_out, events)

    # BF16 results that differ from one rounding of the last exact sum
    sums = []
    if np.isfinite(beta_m) and np.isfinite(inputs32[2]):
        sums.append(("bf16_m", exact(beta_m) + exact(flush(inputs32[2])), momentum_out))
    if np.isfinite(eta_m) and np.isfinite(inputs32[0]):
        sums.append(("bf16_w", exact(flush(inputs32[0])) - exact(eta_m), weight_out))
    for name, value, result in sums:
        if value == 0:
            continue
        rounded, _, _ = round_exact(value, bits=8)
        if Fraction(2) ** -126 <= abs(rounded) < Fraction(2) ** 128:
            if f32_bits(F32(float(rounded))) >> 16 != result:
                events[name + ".double_rounding"] += 1


# operand builders

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_bf16(rng, low=1, high=254):
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def random_fp32(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def bf16_of(value):
    return to_bf16(F32(value))


SPECIAL_BF16 = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBFC0,
                0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFC1]
SPECIAL_FP32 = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000,
                0x3F666666, 0x3F800000, 0xC0000000, 0x7F7FFFFF, 0x7F800000,
                0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF]
TYPICAL = [(0x3F00, 0x3DCD, 0xBC24, 0x3F666666, 0x3C23D70A),
           (0xBE80, 0xBB80, 0x3A00, 0x3F7D70A4, 0x3A83126F),
           (0x4120, 0x4000, 0xC080, 0x3F000000, 0x3DCCCCCD)]


def specials():
    cases = []

    # one special operand at a time
    for base in TYPICAL:
        for position in range(3):
            for value in SPECIAL_BF16:
                operands = list(base)
                operands[position] = value
                cases.append(tuple(operands))
        for position in (3, 4):
            for value in SPECIAL_FP32:
                operands = list(base)
                operands[position] = value
                cases.append(tuple(operands))

    # pairs that meet in one operation
    for m in SPECIAL_BF16:
        for g in SPECIAL_BF16:
            cases.append((0x3F80, m, g, 0x3F666666, 0x3C23D70A))
    for beta in SPECIAL_FP32:
        for m in SPECIAL_BF16:
            cases.append((0x3F80, m, 0x0000, beta, 0x3C23D70A))
    for eta in SPECIAL_FP32:
        for g in SPECIAL_BF16:
            cases.append((0x3F80, 0x0000, g, 0x3F800000, eta))
    for w in SPECIAL_BF16:
        for g in SPECIAL_BF16:
            cases.append((w, 0x0000, g, 0x3F800000, 0x3F800000))

    # signed zeros through every step
    zeros = [0x0000, 0x8000]
    for w in zeros:
        for m in zeros:
            for g in zeros:
                for beta in (0x00000000, 0x80000000, 0x3F666666, 0xBF666666):
                    for eta in (0x00000000, 0x80000000, 0x3C23D70A, 0xBC23D70A):
                        cases.append((w, m, g, beta, eta))
    return cases


def search(rng, build, predicate, count, attempts=200000):
    """Draw operands from build() until predicate holds count times."""
    found = []
    for _ in range(attempts):
        if len(found) == count:
            break
        operands = build(rng)
        events = Counter()
        classify(operands + update(*operands), events)
        if predicate(operands, events):
            found.append(operands)
    return found


def products_in(rng, low, high, count, short=True):
    """Significand pairs whose exact product lies in [low, high).

    With short set, the first factor has 8 bits (a BF16 operand), else 24.
    """
    pairs = []
    for _ in range(20000):
        if len(pairs) == count:
            break
        first = rng.randint(128, 255) if short else rng.randint(2 ** 23, 2 ** 24 - 1)
        second = -(-low // first)
        if 2 ** 23 <= second < 2 ** 24 and first * second < high:
            pairs.append((first, second))
    return pairs


def near_min_normal_products(rng):
    """Products just around 2^-126, where the 24-bit rounding decides the flush."""
    cases = []

    # an 8-bit by 24-bit product of 2^31 units stands for 2^-126 when the
    # biased exponents add up to 127; ranges below and above 2^31 - 64
    # round to 24 bits below 2^-126 or up to it
    for low, high in ((2 ** 31 - 192, 2 ** 31 - 64), (2 ** 31 - 64, 2 ** 31 - 63),
                      (2 ** 31 - 63, 2 ** 31), (2 ** 31, 2 ** 31 + 256)):
        for small, large in products_in(rng, low, high, 6):
            exponent_small = rng.randint(30, 97)
            small_bf16 = bf16(rng.getrandbits(1), exponent_small, small - 128)
            large_fp32 = fp32(rng.getrandbits(1), 127 - exponent_small, large - 2 ** 23)

            # beta * m, and eta * m' with m' = g
            cases.append((random_bf16(rng, 100, 140), small_bf16, 0x0000, large_fp32, 0x3C23D70A))
            cases.append((random_bf16(rng, 100, 140), 0x0000, small_bf16, 0x3F800000, large_fp32))

    # a 24-bit by 24-bit product of 2^47 units, with m' = beta
    for low, high in ((2 ** 47 - 2 ** 24, 2 ** 47 - 2 ** 23), (2 ** 47 - 2 ** 23, 2 ** 47 - 2 ** 23 + 1),
                      (2 ** 47 - 2 ** 23 + 1, 2 ** 47), (2 ** 47, 2 ** 47 + 2 ** 24)):
        for first, second in products_in(rng, low, high, 6, short=False):
            exponent_first = rng.randint(30, 97)
            beta = fp32(rng.getrandbits(1), exponent_first, first - 2 ** 23)
            eta = fp32(rng.getrandbits(1), 127 - exponent_first, second - 2 ** 23)
            cases.append((random_bf16(rng, 100, 140), 0x3F80, 0x0000, beta, eta))
    return cases


def near_overflow_products(rng):
    """Products whose rounded value reaches or stays below 2^128."""
    cases = []
    for _ in range(8):
        small = rng.randint(128, 255)
        for offset in (-65, -64, -63, -1, 0):
            target = 2 ** 31 + offset
            large = -(-target // small)
            if large >= 2 ** 24 or large < 2 ** 23:
                continue
            exponent_small = rng.randint(130, 200)
            exponent_large = 381 - exponent_small
            small_bf16 = bf16(rng.getrandbits(1), exponent_small, small - 128)
            large_fp32 = fp32(rng.getrandbits(1), exponent_large, large - 2 ** 23)
            cases.append((0x3F80, small_bf16, 0x0000, large_fp32, 0x3C23D70A))
            cases.append((0x3F80, 0x0000, small_bf16, 0x3F800000, large_fp32))

    # sums and differences past the largest value
    cases.append((0x3F80, 0x7F7F, 0x7F7F, 0x3F800000, 0x3C23D70A))
    cases.append((0x3F80, 0xFF7F, 0xFF7F, 0x3F800000, 0x3C23D70A))
    cases.append((0xFF7F, 0x0000, 0x7F7F, 0x3F800000, 0x3F800000))
    cases.append((0x7F7F, 0x0000, 0xFF7F, 0x3F800000, 0x3F800000))
    cases.append((0x3F80, 0x7F7F, 0x7F00, 0x3F7FFFFF, 0x3C23D70A))
    cases.append((0x3F80, 0x3F80, 0x0000, 0x7F7FFFFF, 0x3F800000))
    cases.append((0x3F80, 0x3F80, 0x0000, 0x7F7F8000, 0x3F800000))
    cases.append((0x3F80, 0x3F80, 0x0000, 0x7F7F7FFF, 0x3F800000))
    cases.append((0x3F80, 0x3F80, 0x0000, 0x7F7EFFFF, 0x3F800000))
    cases.append((0x0000, 0x3F80, 0x0000, 0x3F800000, 0xFF7F8000))
    cases.append((0x0000, 0x3F80, 0x0000, 0x3F800000, 0x7F7FFFFF))
    cases.append((0x7F7F, 0x0000, 0xBF80, 0x3F800000, 0x7F7F0000))
    cases.append((0xFF7F, 0x0000, 0x3F80, 0x3F800000, 0x7F7F0000))
    cases.append((0x7F00, 0x0000, 0xC000, 0x3F800000, 0x7F7FFFFF))
    return cases


def bf16_ties(rng):
    """Binary32 results whose low 16 bits are exactly half a BF16 unit."""
    cases = []
    for _ in range(30):
        tie = (rng.getrandbits(1) << 31) | (rng.randint(2, 252) << 23) | (rng.getrandbits(7) << 16) | 0x8000

        # m' = beta * 1.0 + 0
        cases.append((random_bf16(rng, 100, 140), 0x3F80, 0x0000, tie, 0x3C23D70A))

        # w' = 0 - eta * 1.0
        cases.append((0x0000, 0x0000, 0x3F80, 0x3F800000, tie))

        # w' = w - eta, with w above the tie and the difference exact
        result = f32_from_bits(tie & 0x7FFFFFFF)
        weight = (tie & 0x7FFFFFFF) >> 16
        weight += rng.randint(1, 3)
        difference = exact(widen(weight)) - exact(result)
        eta = F32(float(difference))
        if exact(eta) == difference and abs(eta) >= MIN_NORMAL:
            cases.append((weight, 0x0000, 0x3F80, 0x3F800000, f32_bits(eta)))
    return cases


def cancellations(rng):
    """w close to eta * m', down to exact cancellation."""
    cases = []
    for _ in range(40):
        m = random_bf16(rng, 110, 130)
        g = random_bf16(rng, 105, 125)
        beta = random_fp32(rng, 124, 126)
        eta = random_fp32(rng, 110, 125)
        weight_next, momentum_next = update(0x0000, m, g, beta, eta)
        product = mul(f32_from_bits(eta), add(mul(f32_from_bits(beta), widen(m)), widen(g)))
        if not np.isfinite(product) or product == 0:
            continue
        nearest = bf16_of(product)
        for step in (-2, -1, 0, 1, 2):
            cases.append(((nearest + step) & 0xFFFF, m, g, beta, eta))

    # g close to -beta * m
    for _ in range(10):
        m = random_bf16(rng, 110, 130)
        beta = random_fp32(rng, 120, 127)
        product = mul(f32_from_bits(beta), widen(m))
        nearest = bf16_of(-product)
        for step in (-1, 0, 1):
            cases.append((random_bf16(rng, 110, 130), m, (nearest + step) & 0xFFFF, beta, 0x3C23D70A))

    # exact cancellation with a power-of-two eta and both signs of zero
    for _ in range(10):
        g = random_bf16(rng, 110, 135)
        shift = rng.randint(-5, 5)
        eta = fp32(0, 127 + shift, 0)
        weight = bf16_of(float(widen(g)) * 2.0 ** shift)
        cases.append((weight, 0x0000, g, 0x3F800000, eta))
        cases.append((weight, g ^ 0x8000, g, 0x3F800000, eta))
    return cases


def far_operands(rng):
    """Additions whose exponents differ by about the significand width and far beyond."""
    cases = []
    for difference in (22, 23, 24, 25, 26, 27, 28, 30, 40, 60, 100, 200):
        for _ in range(4):
            exponent = rng.randint(60, 250) if difference < 60 else rng.randint(difference + 1, 254)
            low = exponent - difference
            if low < 1:
                continue
            m = bf16(rng.getrandbits(1), 127, rng.getrandbits(7))
            beta = fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))
            g = bf16(rng.getrandbits(1), low, rng.getrandbits(7))
            cases.append((random_bf16(rng, 100, 140), m, g, beta, 0x3C23D70A))

            # the same spread in w - eta * m'
            weight = bf16(rng.getrandbits(1), exponent, rng.getrandbits(7))
            eta = fp32(rng.getrandbits(1), low, rng.getrandbits(23))
            cases.append((weight, 0x0000, 0x3F80, 0x3F800000, eta))
            cases.append((bf16(rng.getrandbits(1), low, rng.getrandbits(7)), 0x0000, 0x3F80, 0x3F800000,
                          fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))))

    # one half unit below a power of two, exactly and nearly
    for sign in (0, 1):
        one = bf16(sign, 127, 0)
        cases.append((0x3F80, one, bf16(sign ^ 1, 102, 0), 0x3F800000, 0x3C23D70A))
        cases.append((0x3F80, one, bf16(sign ^ 1, 102, 1), 0x3F800000, 0x3C23D70A))
        cases.append((0x3F80, one, bf16(sign ^ 1, 101, 127), 0x3F800000, 0x3C23D70A))
        cases.append((0x3F80, one, bf16(sign, 103, 0), 0x3F800000, 0x3C23D70A))
        cases.append((one, 0x0000, 0x3F80, 0x3F800000, fp32(sign, 102, 0)))
        cases.append((one, 0x0000, 0x3F80, 0x3F800000, fp32(sign, 102, 1)))
    return cases


def flushed_sums(rng):
    """Sums of normal numbers that land below 2^-126."""
    cases = []
    for _ in range(10):
        fraction = rng.getrandbits(7)
        m = bf16(0, 1, fraction)
        g = bf16(1, 1, (fraction + rng.randint(1, 20)) & 0x7F)
        cases.append((0x3F80, m, g, 0x3F800000, 0x3C23D70A))
        weight = bf16(rng.getrandbits(1), 1, rng.getrandbits(7))
        eta = fp32((weight >> 15), 1, (rng.getrandbits(7) << 16) | rng.getrandbits(16))
        cases.append((weight, 0x0000, 0x3F80, 0x3F800000, eta))
    return cases


def double_rounding(rng):
    """w' just below a BF16 tie, which its binary32 rounding moves onto the tie."""
    cases = []
    for _ in range(30):
        sign = rng.getrandbits(1)
        exponent = rng.randint(40, 200)
        weight = bf16(sign, exponent, rng.getrandbits(7))

        # eta * 1.0 is half a BF16 unit of w and up to half a binary32 unit
        eta = fp32(sign, exponent - 8, rng.randint(1, 128))
        cases.append((weight, 0x0000, 0x3F80, 0x3F800000, eta))
    return cases


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


def exposed(operands, eta=0x3F800000):
    """Set w to the BF16 truncation of eta * m', so that w' shows the low bits of the product."""
    weight, momentum, gradient, beta, _ = operands
    momentum_next = add(mul(f32_from_bits(beta), flush(widen(momentum))), flush(widen(gradient)))
    product = mul(f32_from_bits(eta), momentum_next)
    return (f32_bits(product) >> 16, momentum, gradient, beta, eta)


def beta_product(draw, tie):
    """beta * m, with a tie placed by trailing zeros or not, and g = 0."""
    fraction = draw.getrandbits(7)
    zeros = max(draw.choice([6, 7]) - trailing_zeros(128 | fraction), 0) if tie else 0
    significand = ((1 << (23 - zeros)) | draw.getrandbits(23 - zeros) | 1) << zeros
    momentum = bf16(draw.getrandbits(1), draw.randint(110, 140), fraction)
    beta = fp32(draw.getrandbits(1), draw.randint(115, 130), significand - 2 ** 23)
    return exposed((0, momentum, 0x0000, beta, 0))


def eta_product(draw, tie):
    """eta * m' with m' = beta, with a tie placed by trailing zeros or not."""
    zeros_first = draw.randint(0, 16) if tie else 0
    first = ((1 << (23 - zeros_first)) | draw.getrandbits(23 - zeros_first) | 1) << zeros_first
    zeros = min(max(draw.choice([22, 23]) - zeros_first, 0), 23) if tie else 0
    second = ((1 << (23 - zeros)) | draw.getrandbits(23 - zeros) | 1) << zeros
    beta = fp32(draw.getrandbits(1), draw.randint(115, 135), first - 2 ** 23)
    eta = fp32(draw.getrandbits(1), draw.randint(115, 135), second - 2 ** 23)
    return exposed((0, 0x3F80, 0x0000, beta, 0), eta)


def momentum_sum(draw, tie, place):
    """beta * 1.0 + g, where the sum carries, keeps or loses the exponent of g."""
    exponent = draw.randint(110, 135)
    sign = draw.getrandbits(1)
    if place == "up":
        spread = draw.randint(1, 3)
        dropped = spread + 1
        gradient = bf16(sign, exponent + spread, 0x60 | draw.getrandbits(5))
        beta_sign = sign
    elif place == "down":
        spread = draw.randint(2, 4)
        dropped = spread - 1
        gradient = bf16(sign, exponent + spread, draw.getrandbits(2))
        beta_sign = sign ^ 1
    else:
        spread = draw.randint(1, 12)
        dropped = spread
        gradient = bf16(sign, exponent + spread, draw.getrandbits(7))
        beta_sign = draw.getrandbits(1)
    significand = 2 ** 23 | draw.getrandbits(23)
    if tie:
        significand = significand >> dropped << dropped | (1 << (dropped - 1))
    beta = fp32(beta_sign, exponent, significand - 2 ** 23)
    return exposed((0, 0x3F80, gradient, beta, 0))


def weight_difference(draw, tie, place):
    """w - eta * 1.0 near a binary32 value R that sits on a BF16 tie.

    The exact difference is half a unit from R for a tie, or less for an
    inexact rounding, so that the other neighbour of R rounds differently.
    """
    sign = draw.getrandbits(1)
    exponent = draw.randint(110, 140)
    if place == "up":
        result = fp32(sign, exponent + 1, (draw.randint(0, 3) << 16) | 0x8000)
        weight = bf16(sign, exponent, 127 - draw.randint(0, 2))
    elif place == "down":
        result = fp32(sign, exponent - 1, ((127 - draw.randint(0, 3)) << 16) | 0x8000)
        weight = bf16(sign, exponent, draw.randint(0, 2))
    else:
        result = fp32(sign, exponent, (draw.getrandbits(7) << 16) | 0x8000)
        weight = ((result >> 16) + draw.randint(-2, 3)) & 0xFFFF
    value = exact(f32_from_bits(result))
    unit = Fraction(2) ** (math.frexp(float(f32_from_bits(result)))[1] - 24)
    offset = Fraction(1, 2) if tie else Fraction(draw.choice([1, 3, 5, 7]), 16)
    difference = exact(widen(weight)) - (value + draw.choice([-1, 1]) * offset * unit)
    eta = F32(float(difference))
    if difference == 0 or exact(eta) != difference:
        return (weight, 0x0000, 0x3F80, 0x3F800000, 0x3F800000)
    return (weight, 0x0000, 0x3F80, 0x3F800000, f32_bits(eta))


def build_directed(rng):
    groups = []
    groups.append(("special operands", specials()))
    groups.append(("products near 2^-126", near_min_normal_products(rng)))
    groups.append(("products near 2^128", near_overflow_products(rng)))
    groups.append(("BF16 ties", bf16_ties(rng)))
    groups.append(("cancellation in w - eta * m'", cancellations(rng)))
    groups.append(("large exponent differences", far_operands(rng)))
    groups.append(("sums below 2^-126", flushed_sums(rng)))
    groups.append(("double rounding of w'", double_rounding(rng)))

    # ties at each binary32 rounding, found by drawing
    def tie_operands(draw):
        return (random_bf16(draw, 115, 135), random_bf16(draw, 115, 135), random_bf16(draw, 112, 130),
                random_fp32(draw, 120, 127), random_fp32(draw, 110, 127))

    def short_momentum(draw):
        return (random_bf16(draw, 115, 135), 0x0000, random_bf16(draw, 112, 130),
                0x3F800000, random_fp32(draw, 110, 127))

    def near_exponents(draw):
        exponent = draw.randint(110, 130)
        return (bf16(draw.getrandbits(1), exponent + draw.randint(-2, 2), draw.getrandbits(7)),
                bf16(draw.getrandbits(1), exponent, draw.getrandbits(7)),
                bf16(draw.getrandbits(1), exponent + draw.randint(-3, 3), draw.getrandbits(7)),
                fp32(0, 126, draw.getrandbits(23)),
                fp32(0, 127 + draw.randint(-2, 0), draw.getrandbits(23)))

    def momentum_double_rounding(draw):
        beta = fp32(0, draw.randint(110, 130), (draw.getrandbits(7) << 16) | (0x8000 + draw.randint(-8, 8)))
        return (0x3F80, bf16(0, 127, draw.randint(0, 2)), bf16(draw.getrandbits(1), draw.randint(90, 100), draw.getrandbits(7)),
                beta, 0x3C23D70A)

    visible = [("beta * m", "beta_m", lambda draw, tie, place: beta_product(draw, tie), ("high", "low")),
               ("eta * m'", "eta_m", lambda draw, tie, place: eta_product(draw, tie), ("high", "low")),
               ("beta * m + g", "add_g", momentum_sum, ("up", "same", "down")),
               ("w - eta * m'", "sub_w", weight_difference, ("up", "same", "down"))]
    for text, step, build, places in visible:
        for place in places:
            groups.append((f"visible ties in {text}, {place}",
                           search(rng, lambda draw, b=build, p=place: b(draw, True, p),
                                  lambda operands, events, e=f"{step}.tie_visible.{place}": events[e] > 0,
                                  30, attempts=20000)))
        groups.append((f"visible inexact rounding in {text}",
                       search(rng, lambda draw, b=build, c=places: b(draw, False, draw.choice(c)),
                              lambda operands, events, e=f"{step}.inexact_visible": events[e] > 0,
                              60, attempts=20000)))

    drawn = [("ties in beta * m", tie_operands, "beta_m.tie"),
             ("ties in beta * m + g", near_exponents, "add_g.tie"),
             ("ties in eta * m'", short_momentum, "eta_m.tie"),
             ("ties in w - eta * m'", near_exponents, "sub_w.tie"),
             ("double rounding of m'", momentum_double_rounding, "bf16_m.double_rounding")]
    for name, build, event in drawn:
        groups.append((name, search(rng, build, lambda operands, events, e=event: events[e] > 0, 30, attempts=20000)))
    return groups


def build_random(rng, count):
    cases = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            # training-like magnitudes
            weight = bf16_of(rng.gauss(0.0, 0.1))
            momentum = bf16_of(rng.gauss(0.0, 0.01))
            gradient = bf16_of(rng.gauss(0.0, 0.01))
            beta = f32_bits(F32(rng.choice([0.9, 0.99, 0.5, rng.random()])))
            eta = f32_bits(F32(10.0 ** rng.uniform(-5, -1)))
        elif kind == 1:
            # any bit pattern
            weight = rng.getrandbits(16)
            momentum = rng.getrandbits(16)
            gradient = rng.getrandbits(16)
            beta = rng.getrandbits(32)
            eta = rng.getrandbits(32)
        elif kind == 2:
            # operands of one magnitude, for alignment and cancellation
            exponent = rng.randint(20, 230)
            weight = random_bf16(rng, exponent - 4, exponent + 4)
            momentum = random_bf16(rng, exponent - 4, exponent + 4)
            gradient = random_bf16(rng, exponent - 4, exponent + 4)
            beta = random_fp32(rng, 124, 128)
            eta = random_fp32(rng, 124, 128)
        else:
            # extreme exponents
            weight = random_bf16(rng, 1, 254)
            momentum = random_bf16(rng, *rng.choice([(1, 20), (235, 254)]))
            gradient = random_bf16(rng, *rng.choice([(1, 20), (235, 254)]))
            beta = random_fp32(rng, *rng.choice([(1, 40), (100, 130), (215, 254)]))
            eta = random_fp32(rng, *rng.choice([(1, 40), (100, 130), (215, 254)]))
        cases.append((weight, momentum, gradient, beta, eta))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the update vectors.")
    parser.add_argument("--out", type=Path, default=Path(__file__).with_name("update_vectors.txt"))
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--random", type=int, default=RANDOM_VECTORS, help="number of random vectors")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    groups = build_directed(rng)
    groups.append(("random", build_random(rng, arguments.random)))

    # evaluate and classify
    events = Counter()
    lines = [f"# generated by tests/cases/gen_update_vectors.py (seed {arguments.seed}), do not edit",
             "# weight momentum gradient beta eta : weight' momentum'"]
    total = 0
    for name, cases in groups:
        print(f"gen_update_vectors: {name}: {len(cases)} vectors", flush=True)
        lines.append(f"# {name}")
        for operands in cases:
            weight_out, momentum_out = update(*operands)
            classify(operands + (weight_out, momentum_out), events)
            weight, momentum, gradient, beta, eta = operands
            lines.append(f"{weight:04x} {momentum:04x} {gradient:04x} {beta:08x} {eta:08x} "
                         f"{weight_out:04x} {momentum_out:04x}")
            total += 1

    # hold the vectors to their coverage
    missing = 0
    for event, minimum in COVERAGE_MINIMUM.items():
        state = "ok" if events[event] >= minimum else "SHORT"
        if events[event] < minimum:
            missing += 1
        print(f"gen_update_vectors: {event:28s} {events[event]:6d} (at least {minimum}) {state}")
    if missing:
        print(f"gen_update_vectors: FAIL, {missing} rounding events below their minimum")
        return 1

    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"gen_update_vectors: wrote {total} vectors to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from sge_fp import (  # noqa: E402
    BOTH_WAYS,
    COLUMNS_ONLY,
    EXP2_TABLE,
    F32_INF,
    F32_NAN,
    LOG2_E,
    ROWS_ONLY,
    bf16_from_float,
    bf16_mul,
    bf16_to_float,
    coefficient,
    coefficient_scale,
    exp2_f32,
    exp_f32,
    f32_add,
    f32_div_uint,
    f32_from_float,
    f32_mul,
    f32_to_bf16,
    f32_to_float,
)
from sge_model import (  # noqa: E402
    DIRECTION_KEY,
    DIRECTION_KEY_HIGH,
    MASK32,
    REVISION_KEYS,
    SgeEngine,
    StaleData,
    block_packet,
    config_packet,
    direction_packet,
    drain_packet,
    row_packet,
)


# Exact rational reference

def exact_value(bits):
    """Fraction of a finite FP32 pattern with denormals taken as zero, or None."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        return None
    sign = -1 if bits >> 31 else 1
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x7FFFFF) | 0x800000
    return sign * significand * Fraction(2) ** (exponent - 150)


def round_exact(value, sign_of_zero):
    """Round a Fraction to FP32 by the engine's rules, by search on the value."""
    if value == 0:
        return sign_of_zero << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude.numerator) - math.log2(magnitude.denominator))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    ulp = Fraction(2) ** (exponent - 23)
    quotient = magnitude / ulp
    kept = math.floor(quotient)
    rest = quotient - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    rounded = kept * ulp
    if rounded < Fraction(2) ** -126:
        return sign << 31
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | F32_INF
    exponent = math.floor(math.log2(rounded))
    while Fraction(2) ** exponent > rounded:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= rounded:
        exponent += 1
    fraction = rounded / Fraction(2) ** exponent - 1
    return (sign << 31) | ((exponent + 127) << 23) | int(fraction * (1 << 23))


def edge_operands():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
              0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
              0x7F800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x33800000, 0x34000000,
              0x00FFFFFF, 0x01000000, 0x7F000000, 0x3FFFFFFF, 0x4B7FFFFF]
    return values


def random_operand(generator):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(edge_operands())
    if choice < 0.3:
        # Near the range limits
        exponent = generator.choice([1, 2, 3, 24, 25, 252, 253, 254])
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def reference_add(a, b):
    va, vb = exact_value(a), exact_value(b)
    if va is None or vb is None:
        return None
    if va == 0 and vb == 0:
        return ((a >> 31) & (b >> 31)) << 31
    return round_exact(va + vb, 0)


def reference_mul(a, b):
    va, vb = exact_value(a), exact_value(b)
    if va is None or vb is None:
        return None
    return round_exact(va * vb, (a >> 31) ^ (b >> 31))


# FP32 add and multiply

def test_add_matches_exact_arithmetic():
    generator = random.Random(11)
    operands = [(a, b) for a in edge_operands() for b in edge_operands()]
    for _ in range(4000):
        a = random_operand(generator)
        near = (a & 0x807FFFFF) | ((((a >> 23) & 0xFF) + generator.randint(-26, 26)) % 256) << 23
        operands.append((a, random_operand(generator)))
        operands.append((a, near ^ (generator.getrandbits(1) << 31)))
    for a, b in operands:
        expected = reference_add(a, b)
        if expected is not None:
            assert f32_add(a, b) == expected, (hex(a), hex(b))


def test_mul_matches_exact_arithmetic():
    generator = random.Random(12)
    operands = [(a, b) for a in edge_operands() for b in edge_operands()]
    operands += [(random_operand(generator), random_operand(generator)) for _ in range(6000)]
    for a, b in operands:
        expected = reference_mul(a, b)
        if expected is not None:
            assert f32_mul(a, b) == expected, (hex(a), hex(b))


def test_special_values():
    one = f32_from_float(1.0)
    assert f32_add(F32_INF, F32_INF | 0x80000000) == F32_NAN
    assert f32_add(F32_INF, one) == F32_INF
    assert f32_add(0xFFC12345, one) == F32_NAN
    assert f32_mul(F32_INF, 0) == F32_NAN
    assert f32_mul(F32_INF, 0x00000005) == F32_NAN
    assert f32_mul(0x80000000, one) == 0x80000000
    assert f32_mul(0x80000000, 0x80000000) == 0
    assert f32_add(0x80000000, 0x80000000) == 0x80000000
    assert f32_add(0x80000000, 0) == 0
    assert f32_add(one, one | 0x80000000) == 0
    assert f32_add(0x80000001, 0x80000002) == 0x80000000
    assert f32_add(0x00800000, 0x80800001) == 0x80000000
    assert f32_mul(0x7F000000, 0x40000000) == F32_INF
    assert f32_mul(0x00800000, 0x3F000000) == 0


# BF16

def test_bf16_products_are_exact():
    generator = random.Random(13)
    for _ in range(5000):
        a = generator.getrandbits(16)
        b = generator.getrandbits(16)
        va, vb = exact_value(a << 16), exact_value(b << 16)
        product = bf16_mul(a, b)
        if va is None or vb is None:
            continue
        exact = va * vb
        if exact == 0 or Fraction(2) ** -126 <= abs(exact) < Fraction(2) ** 128:
            if exact == 0:
                assert product & 0x7FFFFFFF == 0
                assert product >> 31 == (a >> 15) ^ (b >> 15)
            else:
                assert exact_value(product) == exact, (hex(a), hex(b))
        elif abs(exact) < Fraction(2) ** -126:
            assert product & 0x7FFFFFFF == 0
        else:
            assert product & 0x7FFFFFFF == F32_INF


def test_bf16_rounding():
    assert f32_to_bf16(0x3F808000) == 0x3F80
    assert f32_to_bf16(0x3F818000) == 0x3F82
    assert f32_to_bf16(0x3F808001) == 0x3F81
    assert f32_to_bf16(0x7F7FFFFF) == 0x7F80
    assert f32_to_bf16(0xFF7FFFFF) == 0xFF80
    assert f32_to_bf16(0x7FC00000) == 0x7FC0
    assert f32_to_bf16(0xFF800000) == 0xFF80
    assert f32_to_bf16(0x80000000) == 0x8000


# Coefficient scale

def test_scale_quotient():
    generator = random.Random(14)
    for _ in range(2000):
        s = random_operand(generator)
        batch = generator.choice([1, 2, 3, 7, 255, 4096, generator.getrandbits(32)])
        vs = exact_value(s)
        if vs is None or batch == 0:
            continue
        expected = round_exact(vs / (2 * batch), s >> 31) if vs != 0 else (s >> 31) << 31
        assert f32_div_uint(s, 2 * batch) == expected, (hex(s), batch)
    assert coefficient_scale(f32_from_float(1.0), 1) == f32_from_float(0.5)
    assert coefficient_scale(f32_from_float(-3.0), 0) == 0xFF800000
    assert coefficient_scale(0, 0) == F32_NAN
    assert coefficient_scale(F32_NAN, 0) == F32_NAN


# Exponential

def test_exp2_table():
    assert EXP2_TABLE[0] == 1 << 23
    for index, entry in enumerate(EXP2_TABLE):
        assert abs(entry - 2 ** (23 + index / 256)) <= 0.5


def test_exp2_relative_error():
    generator = random.Random(15)
    values = [f32_from_float(generator.uniform(-126.0, 127.0)) for _ in range(20000)]
    values += [f32_from_float(float(k)) for k in range(-126, 128)]
    values += [f32_from_float(k + 255.0 / 256) for k in range(-126, 127)]
    for y in values:
        result = f32_to_float(exp2_f32(y))
        reference = 2.0 ** f32_to_float(y)
        assert abs(result - reference) <= reference * 2.0 ** -16, hex(y)


def test_exp_special_cases():
    assert exp2_f32(F32_NAN) == F32_NAN
    assert exp2_f32(F32_INF) == F32_INF
    assert exp2_f32(0xFF800000) == 0
    assert exp2_f32(0) == 0x3F800000
    assert exp2_f32(0x80000000) == 0x3F800000
    assert exp2_f32(f32_from_float(128.0)) == F32_INF
    assert exp2_f32(f32_from_float(127.99)) != F32_INF
    assert exp2_f32(f32_from_float(-127.0)) == 0
    assert exp2_f32(f32_from_float(-126.0)) == 0x00800000
    assert exp2_f32(f32_from_float(-126.5)) == 0
    assert exp_f32(f32_from_float(100.0)) == F32_INF
    assert exp_f32(f32_from_float(-100.0)) == 0
    assert f32_mul(f32_from_float(1.0), LOG2_E) == LOG2_E


def test_exp_near_double():
    generator = random.Random(16)
    for _ in range(2000):
        z = f32_from_float(generator.uniform(-80.0, 80.0))
        result = f32_to_float(exp_f32(z))
        reference = math.exp(f32_to_float(z))
        assert abs(result - reference) <= reference * 2.0 ** -14


# Engine

def random_bf16(generator, spread=1.0):
    return bf16_from_float(generator.gauss(0.0, spread))


def test_engine_against_double_precision():
    generator = random.Random(17)
    dims = 128
    batch = 8
    scale = 2.0
    columns = [[random_bf16(generator, 0.1) for _ in range(dims)] for _ in range(4)]
    lse_col = [generator.uniform(0.5, 1.5) for _ in range(4)]
    rows = [[random_bf16(generator, 0.1) for _ in range(dims)] for _ in range(3)]
    lse_row = [generator.uniform(0.5, 1.5) for _ in range(3)]

    stream = config_packet(1, batch, f32_from_float(scale), 40, 41)
    stream += block_packet([f32_from_float(v) for v in lse_col], columns, dims)
    for lse, row in zip(lse_row, rows):
        stream += row_packet(f32_from_float(lse), row)
    stream += drain_packet()

    engine = SgeEngine()
    engine.feed_all(stream)
    assert len(engine.rg_beats) == 3 * dims // 4
    assert len(engine.drains) == 1 and len(engine.drains[0]) == dims

    t = [[bf16_to_float(v) for v in column] for column in columns]
    column_gradient = [[0.0] * dims for _ in range(4)]
    for r, row in enumerate(rows):
        i = [bf16_to_float(v) for v in row]
        g = []
        for j in range(4):
            x = scale * sum(a * b for a, b in zip(i, t[j]))
            value = math.exp(x - f32_to_float(f32_from_float(lse_row[r])))
            value += math.exp(x - f32_to_float(f32_from_float(lse_col[j])))
            if 40 + r == 41 + j:
                value -= 2.0
            g.append(scale / (2 * batch) * value)
        for d in range(dims):
            expected = sum(g[j] * t[j][d] for j in range(4))
            beat = engine.rg_beats[r * dims // 4 + d // 4]
            seen = f32_to_float((beat >> (32 * (d % 4))) & 0xFFFFFFFF)
            assert abs(seen - expected) <= 0.02 * max(abs(g[j]) for j in range(4)) * 0.5
            for j in range(4):
                column_gradient[j][d] += g[j] * i[d]

    for m in range(dims // 4):
        for j in range(4):
            beat = engine.drains[0][4 * m + j]
            for lane in range(4):
                seen = f32_to_float((beat >> (32 * lane)) & 0xFFFFFFFF)
                expected = column_gradient[j][4 * m + lane]
                assert abs(seen - expected) <= 0.02 * 0.5 + 0.01 * abs(expected)


def test_engine_barrier_outcomes():
    generator = random.Random(18)
    dims = 64
    columns = [[random_bf16(generator) for _ in range(dims)] for _ in range(4)]
    other = [[random_bf16(generator) for _ in range(dims)] for _ in range(4)]
    row = [random_bf16(generator) for _ in range(dims)]
    lse = [f32_from_float(3.0)] * 4

    # Second block replaces the first when no row came between
    first = SgeEngine()
    first.feed_all(config_packet(0, 4, f32_from_float(1.0), 0, 100))
    first.feed_all(block_packet(lse, columns, dims) + block_packet(lse, other, dims))
    first.feed_all(row_packet(lse[0], row))
    second = SgeEngine()
    second.feed_all(config_packet(0, 4, f32_from_float(1.0), 0, 100))
    second.feed_all(block_packet(lse, other, dims) + row_packet(lse[0], row))
    assert first.rg_beats == second.rg_beats

    # Drain after drain is all +0, drains carry only earlier rows
    first.feed_all(drain_packet() + drain_packet())
    assert any(beat for beat in first.drains[0])
    assert all(beat == 0 for beat in first.drains[1])
    assert len(first.drains[1]) == dims

    # Reset restores the configuration and forbids stale stationary data
    first.reset()
    with pytest.raises(StaleData):
        first.feed_all(row_packet(lse[0], row * 16))


# Loss direction

def direction_stream(generator, codes, dims=64, scale=2.0, batch=4):
    """Config, block and three rows after each code, where None sends no packet."""
    columns = [[random_bf16(generator, 0.3) for _ in range(dims)] for _ in range(4)]
    lse = [f32_from_float(generator.uniform(0.5, 3.0)) for _ in range(4)]
    rows = [[random_bf16(generator, 0.3) for _ in range(dims)] for _ in range(3)]
    row_lse = [f32_from_float(generator.uniform(0.5, 3.0)) for _ in range(3)]
    stream = config_packet(dims // 64 - 1, batch, f32_from_float(scale), 1, 0)
    stream += block_packet(lse, columns, dims)
    for code in codes:
        if code is not None:
            stream += direction_packet(code, generator.getrandbits(256))
        for row, value in zip(rows, row_lse):
            stream += row_packet(value, row)
    return stream + drain_packet()


def run_stream(stream, revision="dir"):
    engine = SgeEngine(revision)
    engine.feed_all(stream)
    return engine.rg_beats, engine.drains


def test_direction_codes():
    streams = {}
    for code in (None, 0, 1, 2, 3):
        streams[code] = run_stream(direction_stream(random.Random(30), [code]))
    assert streams[0] == streams[None]
    assert streams[3] == streams[0]
    assert streams[1] != streams[0] and streams[2] != streams[0] and streams[1] != streams[2]

    # Each keyed packet replaces the code, and only later rows see it
    changed = run_stream(direction_stream(random.Random(30), [2, 1]))[0]
    assert changed[:48] == run_stream(direction_stream(random.Random(30), [2, 2]))[0][:48]
    assert changed[48:] == run_stream(direction_stream(random.Random(30), [1, 1]))[0][48:]


def test_direction_against_double_precision():
    generator = random.Random(31)
    scale = f32_from_float(3.0)
    c = coefficient_scale(scale, 8)
    for _ in range(500):
        similarity = f32_from_float(generator.uniform(-2.0, 2.0))
        lse_row = f32_from_float(generator.uniform(0.0, 8.0))
        lse_col = f32_from_float(generator.uniform(0.0, 8.0))
        one_hot = generator.random() < 0.3
        x = 3.0 * f32_to_float(similarity)
        for direction, lse in ((ROWS_ONLY, lse_row), (COLUMNS_ONLY, lse_col)):
            expected = 3.0 / 8 * (math.exp(x - f32_to_float(lse)) - (1.0 if one_hot else 0.0))
            bits = coefficient(similarity, scale, c, lse_row, lse_col, one_hot, direction)
            seen = bf16_to_float(bits)
            assert abs(seen - expected) <= abs(expected) * 2.0 ** -8 + 2.0 ** -20


def test_direction_doubling_overflows():
    # exp(88.5) lies between 2^127 and 2^128, so its double overflows
    lse_row = f32_from_float(-88.5)
    lse_col = f32_from_float(100.0)
    c = coefficient_scale(f32_from_float(1.0), 1)
    e_row = exp_f32(f32_from_float(88.5))
    assert exact_value(e_row) >= Fraction(2) ** 127 and e_row != F32_INF

    both = coefficient(0, f32_from_float(1.0), c, lse_row, lse_col, False, BOTH_WAYS)
    assert both == f32_to_bf16(f32_mul(c, e_row)) and both != 0x7F80
    assert coefficient(0, f32_from_float(1.0), c, lse_row, lse_col, False, ROWS_ONLY) == 0x7F80
    assert coefficient(0, f32_from_float(1.0), c, lse_row, lse_col, True, ROWS_ONLY) == 0x7F80
    assert coefficient(0, f32_from_float(1.0), c, lse_row, lse_col, False, COLUMNS_ONLY) == 0


def test_direction_scale_flushes():
    # s / N is the smallest normal times 1.5, and s / 2N falls below it
    scale = 0x00C00000
    c = coefficient_scale(scale, 1)
    assert c == 0 and f32_div_uint(scale, 1) == scale
    lse = f32_from_float(1.0)
    for direction in (ROWS_ONLY, COLUMNS_ONLY):
        assert coefficient(0, scale, c, lse, lse, False, direction) == 0
        assert coefficient(0, scale, c, lse, lse, True, direction) == 0x8000

    # Every gradient of the engine is a zero
    stream = direction_stream(random.Random(32), [ROWS_ONLY], scale=f32_to_float(scale), batch=1)
    rg_beats, drains = run_stream(stream)
    for beat in rg_beats + drains[0]:
        for lane in range(4):
            assert (beat >> (32 * lane)) & 0x7FFFFFFF == 0


def test_direction_special_values():
    one = f32_from_float(1.0)
    c = coefficient_scale(one, 1)
    lse = f32_from_float(2.0)
    minus_inf = F32_INF | 0x80000000
    for direction in (BOTH_WAYS, ROWS_ONLY, COLUMNS_ONLY):
        assert coefficient(F32_NAN, one, c, lse, lse, False, direction) == 0x7FC0
        assert coefficient(F32_INF, one, c, lse, lse, True, direction) == 0x7F80

    # Each one-sided code ignores the other side's LSE, NaN included
    assert coefficient(0, one, c, 0xFFC00001, lse, False, COLUMNS_ONLY) != 0x7FC0
    assert coefficient(0, one, c, lse, 0x7FA00000, False, ROWS_ONLY) != 0x7FC0
    assert coefficient(0, one, c, 0x7FA00000, lse, False, ROWS_ONLY) == 0x7FC0
    assert coefficient(0, one, c, lse, F32_NAN, True, COLUMNS_ONLY) == 0x7FC0

    # exp(+inf) is +inf and exp(-inf) is +0, so u doubles to +inf or +0
    assert coefficient(0, one, c, minus_inf, lse, True, ROWS_ONLY) == 0x7F80
    assert coefficient(0, one, c, lse, minus_inf, False, COLUMNS_ONLY) == 0x7F80
    assert coefficient(0, one, c, F32_INF, lse, False, ROWS_ONLY) == 0
    assert coefficient(0, one, c, F32_INF, lse, True, ROWS_ONLY) == bf16_from_float(-1.0)
    assert coefficient(0, one, c, lse, F32_INF, False, COLUMNS_ONLY) == 0
    assert coefficient(0, one, c, minus_inf, F32_INF, False, BOTH_WAYS) == 0x7F80


def test_direction_needs_its_key():
    generator = random.Random(33)
    reference = run_stream(direction_stream(random.Random(34), [None]))

    # A type-5 packet without the key is an ignored packet, whatever its bits
    for _ in range(20):
        key = generator.getrandbits(32)
        if key == DIRECTION_KEY:
            continue
        stream = direction_stream(random.Random(34), [None])
        stream[1:1] = direction_packet(generator.choice([1, 2]), generator.getrandbits(256), key)
        assert run_stream(stream) == reference
    moved = (DIRECTION_KEY << 64) | (1 << 8) | 5
    stream = direction_stream(random.Random(34), [None])
    stream[1:1] = [moved]
    assert run_stream(stream) == reference
    stream[1] = direction_packet(ROWS_ONLY, generator.getrandbits(256))[0]
    assert run_stream(stream) != reference

    # An unkeyed packet leaves the code that a keyed one set
    rows_only = SgeEngine()
    rows_only.feed_all(direction_packet(ROWS_ONLY))
    rows_only.feed_all(direction_packet(COLUMNS_ONLY, key=DIRECTION_KEY ^ 1))
    assert rows_only.direction == ROWS_ONLY


def test_direction_reset():
    engine = SgeEngine()
    engine.feed_all(direction_packet(COLUMNS_ONLY, (1 << 256) - 1))
    assert engine.direction == COLUMNS_ONLY
    engine.reset()
    assert engine.direction == BOTH_WAYS

    generator = random.Random(35)
    stream = direction_stream(random.Random(36), [None])
    engine.feed_all(direction_packet(ROWS_ONLY, generator.getrandbits(256)))
    engine.reset()
    engine.rg_beats.clear()
    engine.drains.clear()
    engine.feed_all(stream)
    assert (engine.rg_beats, engine.drains) == run_stream(stream)


# Revision key

def test_second_key_fits_the_spare_gates():
    # 14 ones and 18 zeros: four 3-input NANDs and one 2-input NAND on the
    # ones, six 3-input NORs on the zeros
    ones = bin(DIRECTION_KEY_HIGH).count("1")
    assert (ones, 32 - ones) == (14, 18)
    assert 4 * 3 + 2 == ones and 6 * 3 == 32 - ones


def test_direction_packet_halves():
    filler = (1 << 256) - 1
    beat = direction_packet(ROWS_ONLY, filler)[0]
    assert (beat >> 64) & MASK32 == MASK32
    beat = direction_packet(ROWS_ONLY, filler, key_high=DIRECTION_KEY_HIGH)[0]
    assert (beat >> 32) & ((1 << 64) - 1) == (DIRECTION_KEY_HIGH << 32) | DIRECTION_KEY
    assert beat & 0x30F == (ROWS_ONLY << 8) | 5 and beat >> 96 == (1 << 160) - 1


def test_key_needs_both_halves():
    generator = random.Random(37)
    reference = run_stream(direction_stream(random.Random(38), [None]), "key")

    def with_packet(low, high, code):
        stream = direction_stream(random.Random(38), [None])
        stream[1:1] = direction_packet(code, generator.getrandbits(256), low, high)
        return run_stream(stream, "key")

    # One half alone, or neither, is an ignored packet
    for _ in range(10):
        other_low = generator.getrandbits(32) | 1 << 31
        other_high = DIRECTION_KEY_HIGH ^ (1 << generator.randrange(32))
        code = generator.choice([ROWS_ONLY, COLUMNS_ONLY])
        assert with_packet(DIRECTION_KEY, other_high, code) == reference
        assert with_packet(other_low, DIRECTION_KEY_HIGH, code) == reference
        assert with_packet(other_low, other_high, code) == reference
    assert with_packet(DIRECTION_KEY, DIRECTION_KEY_HIGH, ROWS_ONLY) != reference

    # The full key sets the code, and a half keeps it
    engine = SgeEngine("key")
    engine.feed_all(direction_packet(COLUMNS_ONLY, key_high=DIRECTION_KEY_HIGH))
    assert engine.direction == COLUMNS_ONLY
    engine.feed_all(direction_packet(ROWS_ONLY, generator.getrandbits(256)))
    engine.feed_all(direction_packet(ROWS_ONLY, key=DIRECTION_KEY ^ 1, key_high=DIRECTION_KEY_HIGH))
    assert engine.direction == COLUMNS_ONLY
    engine.reset()
    assert engine.direction == BOTH_WAYS


def test_key_of_each_revision():
    full = direction_packet(ROWS_ONLY, key_high=DIRECTION_KEY_HIGH)
    low = direction_packet(ROWS_ONLY, key_high=DIRECTION_KEY_HIGH ^ 0x10)
    taken = {}
    for revision in REVISION_KEYS:
        for name, packet in (("full", full), ("low", low)):
            engine = SgeEngine(revision)
            engine.feed_all(packet)
            taken[revision, name] = engine.direction == ROWS_ONLY
    assert taken == {
        ("875", "full"): False, ("875", "low"): False,
        ("910", "full"): False, ("910", "low"): False,
        ("1000", "full"): False, ("1000", "low"): False,
        ("dir", "full"): True, ("dir", "low"): True,
        ("spare", "full"): True, ("spare", "low"): True,
        ("key", "full"): True, ("key", "low"): False,
    }
    with pytest.raises(ValueError):
        SgeEngine("keys")


def test_default_revision_is_dir():
    generator = random.Random(39)
    stream = direction_stream(random.Random(40), [ROWS_ONLY, COLUMNS_ONLY, BOTH_WAYS])
    stream[1:1] = direction_packet(COLUMNS_ONLY, generator.getrandbits(256))
    assert run_stream(stream) == run_stream(stream, "dir") == run_stream(stream, "spare")
    assert run_stream(stream, "key") != run_stream(stream)


# Generated cases

def test_committed_cases_match_the_model(tmp_path):
    root = Path(__file__).resolve().parent
    sys.path.insert(0, str(root))
    import gen_cases

    for build in gen_cases.RUNS:
        case = build()
        case.write(tmp_path / case.name)
        for name in ("west.hex", "rg.hex", "cg.hex", "credit.hex", "meta.hex"):
            fresh = (tmp_path / case.name / name).read_text()
            committed = (root / "cases" / case.name / name).read_text()
            assert fresh == committed, f"{case.name}/{name} is stale: run tests/gen_cases.py"

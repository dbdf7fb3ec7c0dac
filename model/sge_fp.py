"""Bit-exact FP32 and BF16 arithmetic of the engine, on integer bit patterns."""

F32_NAN = 0x7FC00000
F32_INF = 0x7F800000
F32_SIGN = 0x80000000
F32_ONE = 0x3F800000
F32_MINUS_TWO = 0xC0000000
BF16_NAN = 0x7FC0
LOG2_E = 0x3FB8AA3B
LN2_Q16 = 45426

# Loss direction codes
BOTH_WAYS, ROWS_ONLY, COLUMNS_ONLY = range(3)

_NAN, _INF, _ZERO, _NORMAL = range(4)


def _unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (_NAN if fraction else _INF), sign, 0, 0
    if exponent == 0:
        # Denormals are zero
        return _ZERO, sign, 0, 0
    return _NORMAL, sign, fraction | 0x800000, exponent - 150


def _zero(sign):
    return sign << 31


def _inf(sign):
    return (sign << 31) | F32_INF


def round_f32(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale (magnitude > 0) with the engine's rules."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        scale += shift
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length

    biased = scale + 150
    if biased < 1:
        return _zero(sign)
    if biased > 254:
        return _inf(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def f32_add(a, b):
    kind_a, sign_a, sig_a, exp_a = _unpack(a)
    kind_b, sign_b, sig_b, exp_b = _unpack(b)

    if kind_a == _NAN or kind_b == _NAN:
        return F32_NAN
    if kind_a == _INF and kind_b == _INF:
        return _inf(sign_a) if sign_a == sign_b else F32_NAN
    if kind_a == _INF:
        return _inf(sign_a)
    if kind_b == _INF:
        return _inf(sign_b)
    if kind_a == _ZERO and kind_b == _ZERO:
        return _zero(sign_a & sign_b)
    if kind_a == _ZERO:
        return b
    if kind_b == _ZERO:
        return a

    scale = min(exp_a, exp_b)
    value_a = sig_a << (exp_a - scale)
    value_b = sig_b << (exp_b - scale)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return round_f32(1 if total < 0 else 0, abs(total), scale)


def f32_mul(a, b):
    kind_a, sign_a, sig_a, exp_a = _unpack(a)
    kind_b, sign_b, sig_b, exp_b = _unpack(b)
    sign = sign_a ^ sign_b

    if kind_a == _NAN or kind_b == _NAN:
        return F32_NAN
    if kind_a == _INF or kind_b == _INF:
        if kind_a == _ZERO or kind_b == _ZERO:
            return F32_NAN
        return _inf(sign)
    if kind_a == _ZERO or kind_b == _ZERO:
        return _zero(sign)
    return round_f32(sign, sig_a * sig_b, exp_a + exp_b)


def f32_neg(a):
    return a ^ F32_SIGN


def bf16_mul(a, b):
    """Exact product of two BF16 numbers as FP32; only the range rules apply."""
    return f32_mul(a << 16, b << 16)


def f32_to_bf16(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        return BF16_NAN if bits & 0x7FFFFF else bits >> 16
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


def f32_div_uint(s, count):
    """Correctly rounded s / count for FP32 s and a non-negative integer count."""
    kind, sign, sig, exp = _unpack(s)
    if kind == _NAN:
        return F32_NAN
    if count == 0:
        return F32_NAN if kind == _ZERO else _inf(sign)
    if kind == _INF:
        return _inf(sign)
    if kind == _ZERO:
        return _zero(sign)

    # Keep 64 extra quotient bits and fold the remainder into a sticky bit
    quotient, remainder = divmod(sig << 64, count)
    sticky = 1 if remainder else 0
    return round_f32(sign, (quotient << 1) | sticky, exp - 65)


def coefficient_scale(s, batch):
    return f32_div_uint(s, 2 * batch)


# Exponential table

def _exp2_entry(index):
    # round(2^(23 + index / 256)) by exact integer comparison of 256th powers
    target = 1 << (23 * 256 + index)
    low = 1 << 23
    high = 1 << 24
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** 256 <= target:
            low = middle
        else:
            high = middle
    if (2 * low + 1) ** 256 <= target << 256:
        return low + 1
    return low


EXP2_TABLE = tuple(_exp2_entry(index) for index in range(256))


def exp2_f32(y):
    kind, sign, sig, exp = _unpack(y)
    if kind == _NAN:
        return F32_NAN
    if kind == _INF:
        return 0 if sign else F32_INF

    if kind == _ZERO:
        fixed = 0
    else:
        value = -sig if sign else sig
        shift = exp + 24
        fixed = value << shift if shift >= 0 else value >> -shift

    if fixed >= 128 << 24:
        return F32_INF
    if fixed < -127 << 24:
        return 0

    integer = fixed >> 24
    fraction = fixed & 0xFFFFFF
    index = fraction >> 16
    rest = fraction & 0xFFFF
    entry = EXP2_TABLE[index]
    significand = entry + ((entry * rest * LN2_Q16) >> 40)
    assert (1 << 23) <= significand < (1 << 24)

    if integer < -126:
        return 0
    if integer > 127:
        return F32_INF
    return ((integer + 127) << 23) | (significand - (1 << 23))


def exp_f32(z):
    return exp2_f32(f32_mul(z, LOG2_E))


def coefficient(similarity, s, c, lse_row, lse_col, one_hot, direction=BOTH_WAYS):
    """BF16 coefficient of one row and one column from the FP32 similarity."""
    logit = f32_mul(s, similarity)
    e_row = exp_f32(f32_add(logit, f32_neg(lse_row)))
    e_col = exp_f32(f32_add(logit, f32_neg(lse_col)))

    # Codes 0 and 3 both take the two terms
    if direction == ROWS_ONLY:
        u = f32_add(e_row, e_row)
    elif direction == COLUMNS_ONLY:
        u = f32_add(e_col, e_col)
    else:
        u = f32_add(e_row, e_col)
    v = f32_add(u, F32_MINUS_TWO) if one_hot else u
    return f32_to_bf16(f32_mul(c, v))


# Conversions for tests and stimulus

def f32_from_float(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_to_float(bits):
    import struct
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def bf16_from_float(value):
    return f32_to_bf16(f32_from_float(value))


def bf16_to_float(bits):
    return f32_to_float(bits << 16)

#!/usr/bin/env python3
"""Write test vectors for the ingress arithmetic units from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sge_fp  # noqa: E402


def random_f32(rng):
    kind = rng.random()
    sign = rng.getrandbits(1)
    if kind < 0.05:
        exponent = rng.choice([0, 255])
    elif kind < 0.15:
        exponent = rng.choice([1, 2, 126, 127, 128, 253, 254])
    elif kind < 0.55:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(0, 255)
    style = rng.random()
    if style < 0.1:
        fraction = 0
    elif style < 0.2:
        fraction = 0x7FFFFF
    elif style < 0.3:
        fraction = rng.getrandbits(23) & 0x7FF000
    else:
        fraction = rng.getrandbits(23)
    return (sign << 31) | (exponent << 23) | fraction


def special_f32():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000,
              0x80800000, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF,
              0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
              0x3F000000, 0x40000000, 0xC0000000, 0x3FFFFFFF, 0x1F800000,
              0x20000000, 0x5F800000, 0x60000000]
    return values


def write(path, rows, width):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join("%0*X" % (width, value) for value in row) + "\n")


def multiply_vectors(rng, count):
    rows = []
    specials = special_f32()
    for a in specials:
        for b in specials:
            rows.append((a, b, sge_fp.f32_mul(a, b)))
    # Products near the range limits
    for _ in range(count // 10):
        a = rng.getrandbits(32)
        exponent_a = (a >> 23) & 0xFF
        target = rng.choice([0, 1, 2, 253, 254, 255, 256]) + 127
        exponent_b = max(1, min(254, target - exponent_a))
        b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
        rows.append((a, b, sge_fp.f32_mul(a, b)))
    for _ in range(count):
        a = random_f32(rng)
        b = random_f32(rng)
        rows.append((a, b, sge_fp.f32_mul(a, b)))
    return rows


def exp_vectors(rng, count):
    rows = []
    for z in special_f32():
        rows.append((z, sge_fp.exp_f32(z)))
    for value in [88.7, 88.72, 88.73, -87.3, -87.33, -87.34, -88.0, -88.03, -88.1]:
        z = sge_fp.f32_from_float(value)
        for delta in range(-40, 41):
            rows.append((z + delta, sge_fp.exp_f32(z + delta)))
    for _ in range(count):
        choice = rng.random()
        if choice < 0.6:
            z = sge_fp.f32_from_float(rng.uniform(-100.0, 100.0))
        elif choice < 0.8:
            z = sge_fp.f32_from_float(rng.uniform(-3.0, 3.0))
        else:
            z = random_f32(rng)
        rows.append((z, sge_fp.exp_f32(z)))
    return rows


def divide_vectors(rng, count):
    rows = []
    counts = [0, 1, 2, 3, 5, 7, 255, 256, 1000, 65535, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]
    for s in special_f32():
        for n in counts:
            rows.append((s, n, sge_fp.coefficient_scale(s, n)))
    for _ in range(count):
        s = random_f32(rng)
        n = rng.choice([rng.getrandbits(32), rng.randint(1, 4096), 1 << rng.randint(0, 31)])
        rows.append((s, n, sge_fp.coefficient_scale(s, n)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    multiply = multiply_vectors(rng, args.count)
    exponential = exp_vectors(rng, args.count)
    divide = divide_vectors(rng, args.count // 20)
    write(os.path.join(args.out, "ing_fp32_mul.hex"), multiply, 8)
    write(os.path.join(args.out, "ing_fp32_exp.hex"), exponential, 8)
    write(os.path.join(args.out, "ing_fp32_div.hex"), divide, 8)
    with open(os.path.join(args.out, "ing_vector_counts.svh"), "w") as handle:
        handle.write("localparam int MUL_VECTORS = %d;\n" % len(multiply))
        handle.write("localparam int EXP_VECTORS = %d;\n" % len(exponential))
        handle.write("localparam int DIV_VECTORS = %d;\n" % len(divide))


if __name__ == "__main__":
    main()

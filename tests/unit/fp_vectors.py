#!/usr/bin/env python3
"""Write FP32-add and BF16-multiply test vectors from the reference numerics."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import sge_fp  # noqa: E402


def random_f32(rng, exponent_centre=None):
    sign = rng.getrandbits(1)
    choice = rng.random()
    if choice < 0.04:
        exponent = 0xFF
    elif choice < 0.08:
        exponent = 0
    elif choice < 0.14:
        exponent = rng.choice([1, 2, 3, 253, 254])
    elif exponent_centre is not None:
        exponent = min(254, max(1, exponent_centre + rng.randint(-30, 30)))
    else:
        exponent = rng.randint(1, 254)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction = rng.choice([0, 0x7FFFFF, 0x400000, 1])
    return (sign << 31) | (exponent << 23) | fraction


def add_operands(rng):
    a = random_f32(rng)
    kind = rng.random()
    if kind < 0.3:
        # Near cancellation
        b = a ^ 0x80000000
        b ^= rng.getrandbits(rng.randint(1, 8))
    elif kind < 0.7:
        b = random_f32(rng, (a >> 23) & 0xFF)
    else:
        b = random_f32(rng)
    return a, b


def mul_operands(rng):
    a = random_f32(rng) >> 16
    if rng.random() < 0.5:
        # Exponent sums around the flush and overflow limits
        target = rng.choice([127, 128, 254, 255, 381, 382])
        exponent_a = (a >> 7) & 0xFF
        exponent_b = min(254, max(1, target - exponent_a + rng.randint(-2, 2)))
        b = (rng.getrandbits(1) << 15) | (exponent_b << 7) | rng.getrandbits(7)
    else:
        b = random_f32(rng) >> 16
    return a, b


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    with open(args.out / "fp32_add.hex", "w") as handle:
        for _ in range(args.count):
            a, b = add_operands(rng)
            handle.write(f"{a:08x}{b:08x}{sge_fp.f32_add(a, b):08x}\n")

    with open(args.out / "bf16_mul.hex", "w") as handle:
        for _ in range(args.count):
            a, b = mul_operands(rng)
            handle.write(f"{a:04x}{b:04x}{sge_fp.bf16_mul(a, b):08x}\n")


if __name__ == "__main__":
    main()

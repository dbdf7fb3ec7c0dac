#!/usr/bin/env python3
"""Write the lane testbench's data and expected results from the engine model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import sge_model  # noqa: E402
from sge_fp import bf16_from_float, bf16_mul, f32_add, f32_from_float  # noqa: E402

DIMS = 64
ROWS = 3


class RecordingEngine(sge_model.SgeEngine):
    def row_coefficients(self, *args):
        coefficients = super().row_coefficients(*args)
        self.recorded.append(coefficients)
        return coefficients


def lane_partials(elements, columns, lane):
    partials = []
    for j in range(sge_model.COLS):
        sums = [0, 0, 0, 0]
        for m in range(DIMS // 4):
            product = bf16_mul(elements[4 * m + lane], columns[j][4 * m + lane])
            sums[m % 4] = f32_add(sums[m % 4], product)
        partials.append(f32_add(f32_add(sums[0], sums[1]), f32_add(sums[2], sums[3])))
    return partials


def write(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{width // 4}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    lane = args.lane

    def value():
        return bf16_from_float(rng.gauss(0.0, 0.4))

    columns = [[value() for _ in range(DIMS)] for _ in range(sge_model.COLS)]
    rows = [[value() for _ in range(DIMS)] for _ in range(ROWS)]
    # Signed zeros in the products
    rows[0][lane] = 0x8000
    rows[1][4 + lane] = 0x0000

    engine = RecordingEngine()
    engine.recorded = []
    beats = sge_model.config_packet(DIMS // 64 - 1, 8, f32_from_float(4.0), 0, 1)
    beats += sge_model.block_packet([f32_from_float(2.5 + 0.25 * j) for j in range(sge_model.COLS)], columns, DIMS)
    for index, elements in enumerate(rows):
        beats += sge_model.row_packet(f32_from_float(2.0 + 0.5 * index), elements)
    beats += sge_model.drain_packet()
    engine.feed_all(beats)

    def lane_word(beat):
        return (beat >> (32 * lane)) & 0xFFFFFFFF

    block = []
    for m in range(DIMS // 4):
        word = 0
        for j in range(sge_model.COLS):
            word |= columns[j][4 * m + lane] << (16 * j)
        block.append(word)
    coefficients = [sum(c << (16 * j) for j, c in enumerate(row)) for row in engine.recorded]

    write(args.out / "block.hex", 64, block)
    write(args.out / "elements.hex", 16, [row[4 * m + lane] for row in rows for m in range(DIMS // 4)])
    write(args.out / "coefficients.hex", 64, coefficients)
    write(args.out / "partials.hex", 32, [p for row in rows for p in lane_partials(row, columns, lane)])
    write(args.out / "row_gradient.hex", 32, [lane_word(beat) for beat in engine.rg_beats])
    write(args.out / "drain.hex", 32, [lane_word(beat) for beat in engine.drains[0]])


if __name__ == "__main__":
    main()

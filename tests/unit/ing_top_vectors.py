#!/usr/bin/env python3
"""Write the west stream and the expected lane-side values for the ingress testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sge_fp  # noqa: E402

BODY, CONFIG, BLOCK, ROW, DRAIN, OTHER = range(6)


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.rows = []
        self.elements = []
        self.width = 1024
        self.batch = 1
        self.scale = sge_fp.F32_ONE
        self.coefficient_scale = sge_fp.coefficient_scale(self.scale, self.batch)
        self.row_base = 0
        self.column_base = 0
        self.row_count = 0
        self.block = None
        self.block_claimed = False
        self.pending_block = None

    def bf16(self):
        return sge_fp.bf16_from_float(self.rng.gauss(0.0, 1.0))

    def config(self, width, batch, scale, row_base, column_base):
        code = width // 64 - 1
        beat = 1 | (code << 8) | (batch << 32) | (scale << 64) | (row_base << 96) | (column_base << 128)
        beat |= self.rng.getrandbits(4) << 240
        self.beats.append((CONFIG, beat))
        self.width = width
        self.batch = batch
        self.scale = scale
        self.coefficient_scale = sge_fp.coefficient_scale(scale, batch)
        self.row_base = row_base
        self.column_base = column_base

    def block_packet(self):
        lse = [sge_fp.f32_from_float(self.rng.uniform(1.0, 4.0)) for _ in range(4)]
        beat = 2 | (self.rng.getrandbits(100) << 8)
        for column, value in enumerate(lse):
            beat |= value << (128 + 32 * column)
        self.beats.append((BLOCK, beat))
        for _ in range(self.width // 4):
            self.beats.append((BODY, self.rng.getrandbits(256)))
        self.pending_block = {"lse": lse, "base": self.column_base}
        self.row_count = 0

    def row_packet(self, special=None):
        lse_row = sge_fp.f32_from_float(self.rng.uniform(1.0, 4.0))
        self.beats.append((ROW, 3 | (lse_row << 32) | (self.rng.getrandbits(64) << 128)))
        values = [self.bf16() for _ in range(self.width)]
        for beat_index in range(self.width // 16):
            beat = 0
            for element in range(16):
                beat |= values[16 * beat_index + element] << (16 * element)
            self.beats.append((BODY, beat))
        swap = 0
        if self.pending_block is not None:
            self.block = self.pending_block
            self.pending_block = None
            swap = 1
        index = (self.row_base + self.row_count) & 0xFFFFFFFF
        self.row_count += 1

        # Lane partials, lane k of column j
        partials = [[sge_fp.f32_from_float(self.rng.gauss(0.0, 2.0)) for _ in range(4)] for _ in range(4)]
        if special == "inf":
            partials[1][2] = sge_fp.F32_INF
        if special == "nan":
            partials[3][0] = 0x7F800123
        coefficients = []
        for column in range(4):
            lanes = partials[column]
            similarity = sge_fp.f32_add(sge_fp.f32_add(lanes[0], lanes[1]),
                                        sge_fp.f32_add(lanes[2], lanes[3]))
            one_hot = index == ((self.block["base"] + column) & 0xFFFFFFFF)
            coefficients.append(sge_fp.coefficient(similarity, self.scale, self.coefficient_scale,
                                                   lse_row, self.block["lse"][column], one_hot))
        coefficient_word = 0
        for column, value in enumerate(coefficients):
            coefficient_word |= value << (16 * column)
        part_words = []
        for column in range(4):
            word = 0
            for lane in range(4):
                word |= partials[column][lane] << (32 * lane)
            part_words.append(word)
        self.rows.append((len(self.elements), self.width // 4 - 1, swap, coefficient_word, part_words))
        for dim in range(self.width // 4):
            word = 0
            for lane in range(4):
                word |= values[4 * dim + lane] << (16 * lane)
            self.elements.append(word)

    def drain(self):
        self.beats.append((DRAIN, 4 | (self.rng.getrandbits(200) << 16)))

    def other(self):
        self.beats.append((OTHER, 9 | (self.rng.getrandbits(200) << 16)))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stream.hex"), "w") as handle:
            for kind, beat in self.beats:
                handle.write("%X %064X\n" % (kind, beat))
        with open(os.path.join(folder, "rows.hex"), "w") as handle:
            for offset, dims, swap, coefficient, parts in self.rows:
                handle.write("%X %X %X %016X %s\n" % (offset, dims, swap, coefficient,
                                                       " ".join("%032X" % word for word in parts)))
        with open(os.path.join(folder, "elements.hex"), "w") as handle:
            for word in self.elements:
                handle.write("%016X\n" % word)


def directed(rng):
    """D = 64 and 128: barriers, swaps, drains, an ignored packet and special values."""
    stream = Stream(rng)
    stream.config(64, 3, sge_fp.f32_from_float(2.5), 98, 100)
    stream.block_packet()
    for number in range(5):
        stream.row_packet("inf" if number == 3 else None)
    stream.drain()
    stream.block_packet()
    stream.row_packet()
    stream.block_packet()
    stream.other()
    stream.row_packet("nan")
    stream.row_packet()
    stream.row_packet()
    stream.drain()
    stream.drain()
    stream.config(128, 7, sge_fp.f32_from_float(-1.75), 40, 41)
    stream.block_packet()
    stream.block_packet()
    for _ in range(4):
        stream.row_packet()
    stream.drain()
    return stream


def throughput(rng, rows):
    """D = 1,024 with a long run of rows in one block."""
    stream = Stream(rng)
    stream.config(1024, 64, sge_fp.f32_from_float(1.0), 0, 3)
    stream.block_packet()
    for _ in range(rows):
        stream.row_packet()
    stream.drain()
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", choices=["directed", "throughput"], default="directed")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.scenario == "directed":
        stream = directed(rng)
    else:
        stream = throughput(rng, args.rows)
    stream.write(args.out)


if __name__ == "__main__":
    main()

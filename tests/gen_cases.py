#!/usr/bin/env python3
"""Write the top-level testbench's stimulus and expected beats to tests/cases/."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sge_fp import (  # noqa: E402
    F32_INF,
    LOG2_E,
    bf16_from_float,
    bf16_mul,
    bf16_to_float,
    coefficient,
    coefficient_scale,
    exp_f32,
    f32_add,
    f32_from_float,
    f32_mul,
    f32_neg,
    f32_to_float,
)
from sge_model import (  # noqa: E402
    COLS,
    DIRECTION_KEY,
    DIRECTION_KEY_HIGH,
    LANES,
    SgeEngine,
    block_packet,
    config_packet,
    direction_packet,
    drain_packet,
    row_packet,
)

# West entry kinds, in bits 287:284 of a west.hex line
BEAT, DRAIN_BEAT, WAIT_ROWS, SEGMENT_END, STREAM_END, FIRST_BEAT = range(6)

# Reset triggers
AFTER_BEATS, AFTER_RG_BEATS, AFTER_CG_BEATS, WHEN_IDLE = range(4)

MIN_RESET = 8

# Array depths of the testbench
WEST_DEPTH = 16384
RG_DEPTH = 16384
CG_DEPTH = 8192
META_DEPTH = 1024
DELAY_DEPTH = 1024
MAX_SEGMENTS = 16
MAX_DRAINS = 256
PACE_DEPTH = 64


def as_bits(value):
    """FP32 pattern of a Python float, or the pattern itself when given an int."""
    return f32_from_float(value) if isinstance(value, float) else value


class Case:
    def __init__(self, name, credits, seed, garbage=True, revision="dir"):
        self.name = name
        self.revision = revision
        self.credits = credits
        self.random = random.Random(seed)
        self.garbage = garbage
        self.entries = []
        self.segments = []
        self.resets = []
        self.credit_delays = [4]
        self.measure = None
        self.changes = []
        self.paces = []
        self.row_starts = []
        self._new_segment()

    def _new_segment(self):
        self.segment_start = len(self.entries)
        self.engine = SgeEngine(self.revision)
        self.segments.append(self.engine)
        self.row_starts.append([])

    # Stimulus

    def filler(self):
        return self.random.getrandbits(256) if self.garbage else 0

    def send(self, beats, gap=0, inner_gaps=None, drain=False):
        for index, beat in enumerate(beats):
            if index == 0:
                wait = gap
            elif inner_gaps:
                wait = inner_gaps()
            else:
                wait = 0
            if index == 0:
                kind = DRAIN_BEAT if drain else FIRST_BEAT
            else:
                kind = BEAT
            self.entries.append((kind, wait, beat))
            self.engine.feed(beat)

    def config(self, dims, batch, scale, row_base=0, col_base=0, gap=0):
        beats = config_packet(dims // 64 - 1, batch, as_bits(scale), row_base, col_base, self.filler())
        self.send(beats, gap)

    def block(self, columns, lse, gap=0, inner_gaps=None, filler=None):
        dims = len(columns[0])
        lse_bits = [as_bits(value) for value in lse]
        filler = self.filler() if filler is None else filler
        self.send(block_packet(lse_bits, columns, dims, filler), gap, inner_gaps)

    def row(self, elements, lse, gap=0, inner_gaps=None, filler=None):
        self.row_starts[-1].append(len(self.engine.rg_beats))
        filler = self.filler() if filler is None else filler
        self.send(row_packet(as_bits(lse), elements, filler), gap, inner_gaps)

    def drain(self, gap=0, filler=None):
        filler = self.filler() if filler is None else filler
        self.send(drain_packet(filler), gap, drain=True)

    def ignored(self, kind, gap=0):
        beat = (self.filler() & ~0xF) | kind
        self.send([beat], gap)

    def direction(self, code, gap=0):
        self.send(direction_packet(code, self.filler()), gap)

    def keyed_other(self, kind, code, gap=0, key_high=None):
        beat = direction_packet(code, self.filler(), key_high=key_high)[0]
        self.send([(beat & ~0xF) | kind], gap)

    def full_key(self, code, gap=0):
        self.send(direction_packet(code, self.filler(), DIRECTION_KEY, DIRECTION_KEY_HIGH), gap)

    def half_key(self, code, low=None, high=None, gap=0):
        """Type 5 with the given halves, where None draws a half that is not the key."""
        low = self.other_word(DIRECTION_KEY) if low is None else low
        high = self.other_word(DIRECTION_KEY_HIGH) if high is None else high
        self.send(direction_packet(code, self.filler(), low, high), gap)

    def other_word(self, key):
        word = key
        while word == key:
            word = self.random.getrandbits(32)
        return word

    def keyed_filler(self, code):
        """Random unused bits with both key halves in 95:32 and the code in 9:8."""
        fields = (((DIRECTION_KEY_HIGH << 32) | DIRECTION_KEY) << 32) | (code << 8)
        used = (((1 << 64) - 1) << 32) | (0x3 << 8)
        return (self.filler() & ~used) | fields

    def unkeyed(self, key=None, gap=0):
        while key is None or key == DIRECTION_KEY:
            key = self.random.getrandbits(32)
        self.send(direction_packet(self.random.getrandbits(2), self.filler(), key), gap)

    def beats_in_segment(self):
        beat_kinds = (BEAT, DRAIN_BEAT, FIRST_BEAT)
        return sum(1 for kind, _, _ in self.entries[self.segment_start:] if kind in beat_kinds)

    def wait_for_rows(self):
        self.entries.append((WAIT_ROWS, len(self.engine.rg_beats), 0))

    def reset(self, trigger, count=0, delay=0, length=MIN_RESET):
        self.entries.append((SEGMENT_END, 0, 0))
        self.resets.append((trigger, count, delay, length))
        self._new_segment()

    # Random data

    def elements(self, dims, spread=0.1):
        return [bf16_from_float(self.random.gauss(0.0, spread)) for _ in range(dims)]

    def columns(self, dims, spread=0.1):
        return [self.elements(dims, spread) for _ in range(COLS)]

    def lse(self, low=1.0, high=6.0):
        return self.random.uniform(low, high)

    def lse_set(self, low=1.0, high=6.0):
        return [self.lse(low, high) for _ in range(COLS)]

    def random_gaps(self, probability, longest):
        def gap():
            if self.random.random() < probability:
                return self.random.randint(1, longest)
            return 0
        return gap

    def random_delays(self, count, shortest, longest):
        self.credit_delays = [self.random.randint(shortest, longest) for _ in range(count)]

    # Figures

    def measure_rows(self, first, last):
        starts = self.row_starts[0]
        self.measure = (starts[first], starts[last], last - first)

    def block_change(self, before, after):
        starts = self.row_starts[0]
        self.changes.append((starts[before], starts[after]))

    def pace(self, before, after, cycles):
        starts = self.row_starts[0]
        self.paces.append((starts[before], starts[after], cycles))

    # Output

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.entries.append((STREAM_END, 0, 0))

        with open(folder / "west.hex", "w") as west:
            for kind, argument, data in self.entries:
                west.write(f"{kind:01x}{argument:07x}{data:064x}\n")

        rg_total = 0
        cg_total = 0
        with open(folder / "rg.hex", "w") as rg, open(folder / "cg.hex", "w") as cg:
            for engine in self.segments:
                for beat in engine.rg_beats:
                    rg.write(f"{beat:032x}\n")
                for drain in engine.drains:
                    for beat in drain:
                        cg.write(f"{beat:032x}\n")
                rg_total += len(engine.rg_beats)
                cg_total += sum(len(drain) for drain in engine.drains)
            # Keep both files readable when a run has no beats of one kind
            rg.write(f"{0:032x}\n")
            cg.write(f"{0:032x}\n")

        with open(folder / "credit.hex", "w") as credit:
            for delay in self.credit_delays:
                credit.write(f"{delay:04x}\n")

        gap_total = sum(argument for kind, argument, _ in self.entries if kind in (BEAT, DRAIN_BEAT, FIRST_BEAT))
        limit = 40 * (len(self.entries) + gap_total + rg_total + cg_total)
        limit += 4000 * len(self.segments) + 20000
        if self.credits < 8:
            limit += 40 * rg_total * max(self.credit_delays) // self.credits

        meta = [len(self.segments), self.credits, len(self.credit_delays), limit]
        meta += list(self.measure) if self.measure else [0, 0, 0]
        meta.append(len(self.changes))
        for before, after in self.changes:
            meta += [before, after]
        meta.append(len(self.paces))
        for pace in self.paces:
            meta += list(pace)
        for engine in self.segments:
            meta += [len(engine.rg_beats), sum(len(d) for d in engine.drains), len(engine.drains)]
            meta += [len(drain) for drain in engine.drains]
        for reset in self.resets:
            meta += list(reset)
        drain_count = sum(len(engine.drains) for engine in self.segments)
        assert len(self.entries) <= WEST_DEPTH and rg_total < RG_DEPTH and cg_total < CG_DEPTH
        assert len(meta) <= META_DEPTH and len(self.credit_delays) <= DELAY_DEPTH
        assert len(self.segments) <= MAX_SEGMENTS and drain_count <= MAX_DRAINS
        assert len(self.changes) <= 8 and max(self.credit_delays) < 4096
        assert len(self.paces) <= PACE_DEPTH
        with open(folder / "meta.hex", "w") as handle:
            for word in meta:
                handle.write(f"{word:08x}\n")

        return rg_total, cg_total


# Runs

def workload():
    case = Case("workload", credits=64, seed=101)
    dims = 1024
    case.config(dims, batch=4096, scale=14.25, row_base=0, col_base=0)

    # Rows, drain, block
    case.block(case.columns(dims), case.lse_set())
    for _ in range(8):
        case.row(case.elements(dims), case.lse())
    case.drain()

    # Rows, block, drain, so the third block lands in the first one's buffer
    case.block(case.columns(dims), case.lse_set())
    for _ in range(8):
        case.row(case.elements(dims), case.lse())
    case.block(case.columns(dims), case.lse_set())
    case.drain()
    for _ in range(8):
        case.row(case.elements(dims), case.lse())
    case.drain()

    # At D = 64 the coefficient loop sets the pace, and rows leave in pairs
    case.config(64, batch=4096, scale=14.25)
    case.block(case.columns(64), case.lse_set())
    for _ in range(12):
        case.row(case.elements(64), case.lse())
    case.drain()

    case.measure_rows(2, 6)
    case.block_change(7, 8)
    case.block_change(15, 16)
    for first in (0, 8, 16):
        for row in range(first, first + 7):
            case.pace(row, row + 1, 256)
    for row in range(24, 35):
        case.pace(row, row + 1, 16 if row % 2 == 0 else 64)
    return case


def narrow():
    case = Case("narrow", credits=8, seed=102)
    dims = 64
    case.random_delays(97, 1, 12)
    gaps = case.random_gaps(0.15, 5)
    case.config(dims, batch=3, scale=2.5, row_base=0xFFFFFFFE, col_base=0xFFFFFFFF)
    case.block(case.columns(dims, 0.5), case.lse_set(), inner_gaps=gaps)
    for index in range(12):
        case.row(case.elements(dims, 0.5), case.lse(), gap=gaps(), inner_gaps=gaps)
        if index == 5:
            case.ignored(0)
            case.ignored(9)
    case.drain()
    case.config(dims, batch=1, scale=-1.0, row_base=7, col_base=5, gap=3)
    case.block(case.columns(dims, 0.5), case.lse_set())
    for _ in range(10):
        case.row(case.elements(dims, 0.5), case.lse())
    case.ignored(15)
    case.drain()
    for _ in range(16):
        case.row(case.elements(dims, 0.5), case.lse())
    case.drain()
    return case


def drain():
    case = Case("drain", credits=16, seed=103)
    case.random_delays(61, 2, 20)
    for dims in (1024, 64):
        case.config(dims, batch=16, scale=4.0, row_base=1, col_base=0)
        case.block(case.columns(dims), case.lse_set())
        for _ in range(3):
            case.row(case.elements(dims), case.lse())
        case.drain()
        case.drain()
        case.block(case.columns(dims), case.lse_set())
        for _ in range(2):
            case.row(case.elements(dims), case.lse())
        case.drain()
        case.block(case.columns(dims), case.lse_set())
        case.drain()
        case.ignored(6)
        case.drain()
    return case


def width():
    case = Case("width", credits=24, seed=104)
    case.random_delays(31, 2, 10)

    # Widen with a drain between
    case.config(1024, batch=8, scale=8.0)
    case.block(case.columns(1024), case.lse_set())
    for _ in range(3):
        case.row(case.elements(1024), case.lse())
    case.drain()
    case.config(512, batch=8, scale=8.0)
    case.block(case.columns(512), case.lse_set())
    for _ in range(3):
        case.row(case.elements(512), case.lse())
    case.drain()
    case.config(1024, batch=8, scale=8.0)
    case.block(case.columns(1024), case.lse_set())
    for _ in range(3):
        case.row(case.elements(1024), case.lse())
    case.drain()

    # Narrow without a drain, so the wide words keep their sums
    for _ in range(2):
        case.row(case.elements(1024), case.lse())
    case.config(512, batch=2, scale=3.0, row_base=9, col_base=11)
    case.block(case.columns(512), case.lse_set())
    for _ in range(2):
        case.row(case.elements(512), case.lse())
    case.drain()
    case.config(1024, batch=2, scale=3.0)
    case.block(case.columns(1024), case.lse_set())
    for _ in range(2):
        case.row(case.elements(1024), case.lse())
    case.drain()

    # Widen without a block, so that rows read the words above a narrow load
    # from the block that filled the buffer before it. Three swaps a round
    # put each buffer in that place once.
    for _ in range(2):
        for _ in range(2):
            case.block(case.columns(1024), case.lse_set())
            case.row(case.elements(1024), case.lse())
        case.config(64, batch=2, scale=3.0)
        case.block(case.columns(64), case.lse_set())
        case.row(case.elements(64), case.lse())
        case.config(1024, batch=2, scale=3.0)
        for _ in range(2):
            case.row(case.elements(1024), case.lse())
    case.drain()
    return case


def block():
    case = Case("block", credits=16, seed=105)
    dims = 256
    case.random_delays(41, 2, 14)
    gaps = case.random_gaps(0.1, 3)
    case.config(dims, batch=32, scale=10.0, row_base=0, col_base=1)

    # Two blocks with no row between: the second replaces the first
    case.block(case.columns(dims), case.lse_set())
    case.block(case.columns(dims), case.lse_set())
    for _ in range(3):
        case.row(case.elements(dims), case.lse())

    # A one-row block followed at once by another, rows in flight
    case.block(case.columns(dims), case.lse_set())
    case.row(case.elements(dims), case.lse())
    case.block(case.columns(dims), case.lse_set())
    for _ in range(3):
        case.row(case.elements(dims), case.lse(), inner_gaps=gaps)
    case.drain()

    # The same after a drain
    case.block(case.columns(dims), case.lse_set())
    case.row(case.elements(dims), case.lse())
    case.block(case.columns(dims), case.lse_set(), inner_gaps=gaps)
    case.block(case.columns(dims), case.lse_set())
    for _ in range(2):
        case.row(case.elements(dims), case.lse())
    case.drain()

    # A config between a block and its rows leaves the block's column indices
    case.config(dims, batch=32, scale=10.0, row_base=0, col_base=0)
    case.block(case.columns(dims), case.lse_set())
    case.config(dims, batch=32, scale=10.0, row_base=0, col_base=2)
    for _ in range(4):
        case.row(case.elements(dims), case.lse())
    case.block(case.columns(dims), case.lse_set())
    for _ in range(4):
        case.row(case.elements(dims), case.lse())
    case.drain()
    return case


def credit():
    case = Case("credit", credits=2, seed=106)
    dims = 256
    case.random_delays(53, 1, 30)
    case.config(dims, batch=64, scale=5.0, row_base=2, col_base=0)
    case.block(case.columns(dims), case.lse_set())
    for _ in range(5):
        case.row(case.elements(dims), case.lse())
    case.drain()
    for _ in range(2):
        case.row(case.elements(dims), case.lse())
    case.block(case.columns(dims), case.lse_set())
    for _ in range(2):
        case.row(case.elements(dims), case.lse())
    case.drain()
    return case


def reset():
    case = Case("reset", credits=32, seed=107)
    case.random_delays(43, 2, 40)

    def start(dims=1024, configure=True):
        if configure:
            case.config(dims, batch=128, scale=12.0, row_base=case.random.randint(0, 3))
        case.block(case.columns(dims), case.lse_set())


    # Rows cut at beats 1, 20 and 64, then a block cut in the middle
    for beat, configure in ((1, True), (20, True), (64, False)):
        start(configure=configure)
        for _ in range(3):
            case.row(case.elements(1024), case.lse())
        cut = case.beats_in_segment() + beat
        for _ in range(2):
            case.row(case.elements(1024), case.lse())
        case.reset(AFTER_BEATS, cut)
    start()
    for _ in range(2):
        case.row(case.elements(1024), case.lse())
    cut = case.beats_in_segment() + 100
    case.block(case.columns(1024), case.lse_set())
    case.row(case.elements(1024), case.lse())
    case.reset(AFTER_BEATS, cut)

    # Mid-pass, then mid-drain
    start()
    for _ in range(4):
        case.row(case.elements(1024), case.lse())
    case.reset(AFTER_RG_BEATS, 300)
    start()
    for _ in range(3):
        case.row(case.elements(1024), case.lse())
    case.drain()
    for _ in range(2):
        case.row(case.elements(1024), case.lse())
    case.reset(AFTER_CG_BEATS, 400)

    # Idle with every credit back in the engine
    start(256)
    for _ in range(3):
        case.row(case.elements(256), case.lse())
    case.wait_for_rows()
    case.drain()
    case.reset(WHEN_IDLE, 0, 21)

    # Receiver still holding beats and the engine holding credits
    start(256)
    for _ in range(3):
        case.row(case.elements(256), case.lse())
    case.wait_for_rows()
    case.reset(AFTER_RG_BEATS, 3 * 64, 3)

    # Rows waiting for phase B with their coefficients queued in the lanes,
    # which have gone idle because the next row's body stops half way and
    # no flush pass may start; the reset comes in that gap
    start()
    for _ in range(2):
        case.row(case.elements(1024), case.lse())
    cut = case.beats_in_segment() + 20
    stall = iter([0] * 19 + [3000])
    case.row(case.elements(1024), case.lse(), inner_gaps=lambda: next(stall, 0))
    case.reset(AFTER_BEATS, cut, 1200)

    # Again while the accumulator is still being cleared, before w_ready rises
    start()
    case.reset(AFTER_BEATS, 0, 60)

    start()
    for _ in range(3):
        case.row(case.elements(1024), case.lse())
    case.drain()
    return case


def gap():
    case = Case("gap", credits=24, seed=108)
    dims = 1024
    delays = [3] * 400
    for index in range(150, 174):
        delays[index] = 600
    for index in range(300, 324):
        delays[index] = 450
    case.credit_delays = delays
    case.config(dims, batch=256, scale=16.0, row_base=3)
    case.block(case.columns(dims), case.lse_set())
    for _ in range(3):
        case.row(case.elements(dims), case.lse())
    case.drain()
    for _ in range(2):
        case.row(case.elements(dims), case.lse())
    case.drain()
    for _ in range(3):
        case.row(case.elements(dims), case.lse(), gap=600)
    case.drain()
    return case


def flush():
    case = Case("flush", credits=16, seed=109)
    case.random_delays(29, 2, 16)

    # Reset configuration at power-on: 1,024 wide, N = 1, s = 1.0
    case.block(case.columns(1024), case.lse_set())
    for _ in range(10):
        case.row(case.elements(1024), case.lse())
    case.wait_for_rows()
    case.drain()
    for _ in range(3):
        case.row(case.elements(1024), case.lse())
    case.wait_for_rows()
    case.block(case.columns(1024), case.lse_set())
    for _ in range(2):
        case.row(case.elements(1024), case.lse())
    case.wait_for_rows()
    case.drain()
    return case


def special():
    case = Case("special", credits=8, seed=110)
    dims = 128
    case.random_delays(37, 1, 10)
    rng = case.random

    def pick(choices, spread):
        value = rng.random()
        for probability, bits in choices:
            if value < probability:
                return bits
            value -= probability
        return bf16_from_float(rng.gauss(0.0, spread))

    zeros = [(0.15, 0x0000), (0.1, 0x8000), (0.1, 0x0001), (0.05, 0x807F), (0.05, 0x0040)]

    # Zeros, negative zeros and subnormals; matching indices
    case.config(dims, batch=2, scale=1.0, row_base=5, col_base=3)
    columns = [[pick(zeros, 0.3) for _ in range(dims)] for _ in range(COLS)]
    case.block(columns, case.lse_set())
    for _ in range(6):
        case.row([pick(zeros, 0.3) for _ in range(dims)], case.lse())
    case.row([0] * dims, case.lse())
    case.row([0x8000] * dims, 0.0)
    case.drain()

    # Large and tiny magnitudes: product overflow and underflow, exponent limits
    case.config(dims, batch=1, scale=64.0, row_base=0, col_base=0)
    big = [(0.1, 0x7F7F), (0.1, 0xFF7F), (0.1, 0x0080), (0.1, 0x2000)]
    columns = [[pick(big, 1.0) for _ in range(dims)] for _ in range(COLS)]
    case.block(columns, [1.0, 80.0, -80.0, 0.0])
    for _ in range(3):
        case.row(case.elements(dims, 1.0), case.lse(0.0, 200.0))
    case.row([pick(big, 1.0) for _ in range(dims)], 1.0)
    case.ignored(0)
    case.drain()

    # Infinite and NaN LSE values and elements
    case.config(dims, batch=5, scale=2.0, row_base=0, col_base=2)
    columns = case.columns(dims, 0.3)
    case.block(columns, [0x7F800000, 0xFF800000, 0x7FC00000, 0xFFA00001])
    case.row(case.elements(dims, 0.3), 0x7F800000)
    case.row(case.elements(dims, 0.3), 0xFF800000)
    case.row(case.elements(dims, 0.3), 0x7FC12345)
    case.row(case.elements(dims, 0.3), 0x00000001)
    case.block(case.columns(dims, 0.3), case.lse_set())
    with_inf = case.elements(dims, 0.3)
    with_inf[17] = 0x7F80
    case.row(with_inf, 1.0)
    with_nan = case.elements(dims, 0.3)
    with_nan[100] = 0xFFC1
    case.row(with_nan, 1.0)
    case.row(case.elements(dims, 0.3), 2.0)
    case.drain()

    # Scale limits: N = 0 gives an infinite or NaN scale, negative and subnormal s,
    # a scale that flushes to zero and one whose logits overflow
    scales = ((0, 1.0), (0, 0.0), (3, -2.0), (7, 0x00400000), (0xFFFFFFFF, 1e30),
              (1 << 31, 0x0D800000), (1, 3.0e38))
    for batch, scale in scales:
        case.config(dims, batch=batch, scale=scale)
        case.block(case.columns(dims, 0.3), case.lse_set())
        for _ in range(2):
            case.row(case.elements(dims, 1.0), case.lse())
        case.drain()

    # Similarity sums that cancel below the normal range
    case.config(dims, batch=4, scale=1.0)
    tiny = [0x2000] * dims
    case.block([tiny, tiny, case.elements(dims, 0.3), case.elements(dims, 0.3)], case.lse_set())
    case.row([0x2040 if (d // 16) % 2 == 0 else 0xA020 for d in range(dims)], 1.0)

    # Zero rows put exp(-lse) on chosen entries of the exponential's table
    lse_col = case.lse_set()
    lse_col[0] = lse_for_table_entry(201)
    case.block(case.columns(dims, 0.3), lse_col)
    case.row([0] * dims, lse_for_table_entry(5))
    case.row([0] * dims, lse_for_table_entry(250))
    case.drain()

    # Infinite and NaN elements in every lane and every interleaved sum, at the
    # start and at the end of the sums. NaNs come two to a sum, so that a NaN
    # meets a NaN. A drain follows each row because one NaN coefficient would
    # hide the next row's column gradient.
    positive = [[bf16_from_float(rng.uniform(0.25, 2.0)) for _ in range(dims)] for _ in range(COLS)]
    case.block(positive, case.lse_set())
    tail = dims - 32
    specials = ((0, 16, 0x7F80), (tail, 32, 0x7F80), (0, 16, 0xFF80), (0, 32, 0xFFC0),
                (tail, 32, 0xFFC0), (0, 16, 0xFF80))
    for index, (first, count, value) in enumerate(specials):
        elements = case.elements(dims, 0.3)
        elements[first:first + count] = [value] * count
        if index == len(specials) - 1:
            elements[tail:] = [0x7F80] * 32
        case.row(elements, 1.0)
        case.drain()

    # The same in one lane at a time, so that the other lanes cannot mask it
    for lane in range(4):
        for first, second in ((0xFFC0, 0xFFC0), (0x7F80, 0xFF80)):
            elements = case.elements(dims, 0.3)
            for m in range(8):
                elements[4 * m + lane] = first if m < 4 else second
            case.row(elements, 1.0)
            case.drain()
    holes = [column[:] for column in positive]
    for column in holes:
        column[0:16] = [0] * 16
    case.block(holes, case.lse_set())
    elements = case.elements(dims, 0.3)
    elements[0:16] = [0x7F80] * 16
    case.row(elements, 1.0)
    case.drain()

    # LSE values and scales whose exponents are one bit short of all ones
    near_top = [3.0e38, 1.0e38, 2.5e37, 1.6e36, 6.0e33, 9.0e28, 2.0e19, 1.5]
    case.config(dims, batch=1, scale=1.0)
    case.block(case.columns(dims, 0.3), [-value for value in near_top[:4]])
    for value in near_top:
        case.row([0] * dims, value)
        case.row([0] * dims, -value)
    case.block(case.columns(dims, 0.3), near_top[4:])
    case.row([0] * dims, 50.0)
    for value in near_top[1:]:
        case.config(dims, batch=1, scale=value)
        case.block(case.columns(dims, 0.3), case.lse_set())
        case.row([0] * dims, 1.0)
        case.row(case.elements(dims, 0.3), 1.0)
    case.drain()

    # Zero rows give every column the same coefficient, and column pairs that
    # nearly cancel drive the row-gradient sums through deep normalization
    case.config(64, batch=1, scale=1.0)
    pairs = [[0] * 64 for _ in range(COLS)]
    for d in range(64):
        for first in (0, 2):
            base = bf16_from_float(rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 4.0))
            pairs[first][d] = base
            pairs[first + 1][d] = (base ^ 0x8000) + rng.randint(-12, 12)
    case.block(pairs, [2.0] * COLS)
    for _ in range(4):
        case.row([0] * 64, case.lse(-3.0, 3.0))
    case.drain()

    # Coefficients that fall close to a BF16 rounding tie, the most sensitive
    # to any error in the exponential, over its whole input range
    case.config(64, batch=1, scale=1.0)
    far = f32_from_float(100.0)
    case.block(case.columns(64, 0.3), [far] * COLS)
    for _ in range(32):
        case.row([0] * 64, lse_near_tie(rng, far))
    for _ in range(4):
        case.block(case.columns(64, 0.3), [lse_near_tie(rng, far) for _ in range(COLS)])
        case.row([0] * 64, far)
    case.drain()

    amplified(case)

    # A block of zeros makes S = 0, so the LSE values alone set the
    # coefficients. Column 1's coefficient is above 2, so a zero or subnormal
    # T times it must still give zero, and each row is followed by its
    # negation, so every accumulator sum cancels exactly.
    case.config(64, batch=1, scale=1.0)
    nothing = [[rng.choice([0x0000, 0x8000, 0x0001, 0x807F, 0x0040]) for _ in range(64)] for _ in range(COLS)]
    case.block(nothing, [2.0, -4.0, 0.5, -1.0])
    for _ in range(3):
        elements = case.elements(64, 1.0)
        lse = case.lse(-2.0, 2.0)
        case.row(elements, lse)
        case.row([value ^ 0x8000 for value in elements], lse)
    case.drain()

    row_gradient_cancellation(case)
    return case


def row_gradient_cancellation(case):
    """Zero rows with stationary columns chosen so that G_j T[j] cancel.

    With S = 0 the coefficients follow from the LSE values alone, so the
    columns can be built around them. Each dimension cancels in one adder of
    the row gradient, q0 + q1, q2 + q3 or the final sum, to its own depth.
    """
    rng = case.random
    dims = 64
    scale = f32_from_float(1.0)
    case.config(dims, batch=1, scale=scale, row_base=0, col_base=100)
    c = coefficient_scale(scale, 1)

    def cancelling(weight_a, weight_b, depth):
        # T values a and b whose products with the weights cancel to 2^-depth
        # of their size, searched over random a; depth None cancels exactly
        if depth is None:
            return bf16_from_float(weight_b), bf16_from_float(-weight_a)
        for _ in range(2000):
            a = bf16_from_float(rng.uniform(0.5, 2.0) * rng.choice([-1.0, 1.0]))
            nearest = bf16_from_float(-bf16_to_float(a) * weight_a / weight_b)
            b = (nearest + rng.randint(-3, 3)) & 0xFFFF
            first = bf16_to_float(a) * weight_a
            total = first + bf16_to_float(b) * weight_b
            if total != 0 and math.floor(math.log2(abs(first) / abs(total))) == depth:
                return a, b
        return a, b

    for block in range(12):
        lse_col = [f32_from_float(rng.uniform(-3.0, 3.0)) for _ in range(COLS)]
        if block % 2:
            lse_col[2], lse_col[3] = lse_col[0], lse_col[1]
        lse_row = f32_from_float(rng.uniform(-3.0, 3.0))
        weights = [bf16_to_float(coefficient(0, scale, c, lse_row, lse, False)) for lse in lse_col]
        columns = [[0] * dims for _ in range(COLS)]
        for d in range(dims):
            kind = (d // 4 + block) % 3
            if kind < 2 or block % 2 == 0:
                low, high = (0, 1) if kind != 1 else (2, 3)
                depth = rng.choice([None] + list(range(17)))
                columns[low][d], columns[high][d] = cancelling(weights[low], weights[high], depth)
            else:
                # q2 = -q0 exactly and q3 a few ulps from -q1, which is 2^-k of q0
                base = rng.uniform(0.5, 2.0) * rng.choice([-1.0, 1.0])
                columns[0][d] = bf16_from_float(base)
                columns[1][d] = bf16_from_float(base * 2.0 ** -rng.randint(0, 16))
                columns[2][d] = columns[0][d] ^ 0x8000
                columns[3][d] = ((columns[1][d] ^ 0x8000) + rng.choice([-2, -1, 0, 1, 2])) & 0xFFFF
        case.block(columns, lse_col)
        case.row([0] * dims, lse_row)
    case.drain()


# Similarity in the engine's summation order, for choosing LSE values

def lane_partials(elements, columns):
    dims = len(elements)
    partials = []
    for lane in range(LANES):
        lane_sums = []
        for j in range(COLS):
            sums = [0, 0, 0, 0]
            for m in range(dims // 4):
                d = 4 * m + lane
                sums[m % 4] = f32_add(sums[m % 4], bf16_mul(elements[d], columns[j][d]))
            lane_sums.append(f32_add(f32_add(sums[0], sums[1]), f32_add(sums[2], sums[3])))
        partials.append(lane_sums)
    return partials


def similarities(elements, columns):
    partials = lane_partials(elements, columns)
    return [f32_add(f32_add(partials[0][j], partials[1][j]), f32_add(partials[2][j], partials[3][j]))
            for j in range(COLS)]


def amplified(case):
    """Rows whose logits are large and whose LSE values sit next to them.

    With s = 4096 and |S| near 2^5 the logit is near 2^17, so one ulp of S
    moves x by 2^-6 and changes the coefficient by about 1.6%, far more than
    half a BF16 ulp. Each row has its own block, so the column LSEs can
    follow the row's own logits.
    """
    rng = case.random
    dims = 64
    scale = f32_from_float(4096.0)
    case.config(dims, batch=1 << 14, scale=scale, row_base=0, col_base=1 << 20)

    def gauss_elements(spread):
        return [bf16_from_float(rng.gauss(0.0, spread)) for _ in range(dims)]

    def scaled(value, shift):
        return bf16_from_float(bf16_to_float(value) * 2.0 ** -shift)

    def mirror(elements, columns, source, target):
        # The target lane sums the negated products of the source lane in the
        # same order, so its partials are the source's, negated, bit for bit.
        for m in range(dims // 4):
            elements[4 * m + target] = elements[4 * m + source] ^ 0x8000
            for column in columns:
                column[4 * m + target] = column[4 * m + source]

    def mirror_within(elements, columns, lane, pairs):
        # Negate the products of one residue in another, so that the
        # interleaved sums P0 to P3 of the lane cancel in pairs
        for m in range(dims // 4):
            residue = m % 4
            if residue in pairs:
                source = 4 * (m - residue + pairs[residue]) + lane
                elements[4 * m + lane] = elements[source] ^ 0x8000
                for column in columns:
                    column[4 * m + lane] = column[source]

    def perturb(elements, source, target, depth):
        # Replace the last mirrored pair by one small product, which leaves a
        # residue of about 2^-depth of the cancelled sums, or none at all
        elements[source] = 0
        elements[target] = 0 if depth is None else scaled(bf16_from_float(rng.choice([-1.5, 1.25])), depth)

    def send(elements, columns):
        logits = [f32_mul(scale, total) for total in similarities(elements, columns)]
        offsets = [rng.uniform(-3.0, 3.0) for _ in range(COLS)]
        lse_col = [f32_from_float(f32_to_float(x) + offset) for x, offset in zip(logits, offsets)]
        finite = [f32_to_float(x) for x in logits]
        lse_row = F32_INF if rng.random() < 0.25 else f32_from_float(max(finite) + rng.uniform(0.0, 3.0))
        case.block(columns, lse_col)
        case.row(elements, lse_row)

    # Ordinary data, then lanes several binades apart so that the partial
    # sums meet with exponent differences up to past the sticky range
    for _ in range(8):
        send(gauss_elements(2.0), [gauss_elements(2.0) for _ in range(COLS)])
    for _ in range(10):
        elements = gauss_elements(2.0)
        shifts = [rng.choice([0, 2, 4, 7, 11, 16, 22, 27, 30]) for _ in range(LANES)]
        for d in range(dims):
            elements[d] = scaled(elements[d], shifts[d % 4])
        send(elements, [gauss_elements(2.0) for _ in range(COLS)])

    # A huge product and its negation in one interleaved sum, with a tiny
    # product between them, so that an addition has an exponent difference
    # of 64 or more and its sticky bit alone must survive the alignment
    for index in range(8):
        elements = gauss_elements(2.0)
        columns = [gauss_elements(2.0) for _ in range(COLS)]
        lane = index % LANES
        huge = rng.choice([2.0 ** 20, 2.0 ** 25, -2.0 ** 22])
        tiny = rng.choice([2.0 ** -14, -2.0 ** -18, 2.0 ** -24])
        first = rng.randrange(4)
        for m, value in ((first, huge), (first + 4, tiny), (first + 8, -huge)):
            elements[4 * m + lane] = bf16_from_float(value)
            for column in columns:
                column[4 * m + lane] = bf16_from_float(2.0 ** 20 if abs(value) > 1.0 else 2.0 ** -12)
        send(elements, columns)

    # Lanes that cancel: (L0 + L1) against (L2 + L3), L0 against L1 with
    # lanes 2 and 3 empty, and L2 against L3 with lanes 0 and 1 empty
    layouts = (((0, 2), (1, 3)), ((0, 1),), ((2, 3),))
    depths = [None] + list(range(-4, 24, 2)) + [None] + list(range(-3, 25, 2))
    for depth in depths:
        for pairs in layouts:
            elements = gauss_elements(2.0)
            columns = [gauss_elements(2.0) for _ in range(COLS)]
            used = {lane for pair in pairs for lane in pair}
            for d in range(dims):
                if d % 4 not in used:
                    elements[d] = 0
            for source, target in pairs:
                mirror(elements, columns, source, target)
            source, target = pairs[0]
            perturb(elements, dims - 4 + source, dims - 4 + target, depth)
            send(elements, columns)

    # Interleaved sums of one lane that cancel: P0 against P1 and P2
    # against P3, or the pair sums against each other
    for depth in [None] + list(range(-4, 24, 4)):
        for lane in range(LANES):
            for pairs in ({1: 0, 3: 2}, {2: 0, 3: 1}):
                elements = [0] * dims
                for m in range(dims // 4):
                    elements[4 * m + lane] = bf16_from_float(rng.gauss(0.0, 2.0))
                columns = [gauss_elements(2.0) for _ in range(COLS)]
                mirror_within(elements, columns, lane, pairs)
                source = dims - 4 * (4 - pairs[3]) + lane
                perturb(elements, source, dims - 4 + lane, depth)
                send(elements, columns)
    case.drain()


def lse_near_tie(rng, other):
    """An LSE whose zero-row coefficient, with c = 0.5, lies near a BF16 tie."""
    while True:
        lse = f32_from_float(rng.uniform(-88.0, 88.0))
        total = f32_add(exp_f32(f32_neg(lse)), exp_f32(f32_neg(other)))
        weighted = f32_mul(0x3F000000, total)
        if abs((weighted & 0xFFFF) - 0x8000) < 0x400:
            return lse


def lse_for_table_entry(entry):
    """A row or column LSE that sends exp(0 - lse) to the given table entry."""
    lse = 3.0
    while True:
        y = f32_to_float(f32_mul(f32_neg(f32_from_float(lse)), LOG2_E))
        if math.floor(y * 256) % 256 == entry:
            return lse
        lse += 1.0 / 4096


def direction():
    case = Case("direction", credits=64, seed=111)
    rng = case.random

    def unkeyed_between():
        # Mostly random keys, some one bit off the key, and bursts
        for _ in range(rng.choice([1, 1, 2, 3, 8])):
            if rng.random() < 0.25:
                case.unkeyed(DIRECTION_KEY ^ (1 << rng.randrange(32)))
            else:
                case.unkeyed()

    def rows(dims, count):
        first = len(case.row_starts[0])
        for index in range(count):
            case.row(case.elements(dims), case.lse())
            if index + 1 < count:
                unkeyed_between()
        return first

    def wide_pace(first, count):
        for row in range(first, first + count - 1):
            case.pace(row, row + 1, 256)

    # The packets between rows at D = 64 shift the second row of a pair,
    # so only the pair-to-pair spacing is fixed
    def narrow_pace(first, count):
        for row in range(first, first + count - 2):
            case.pace(row, row + 2, 80)

    # Every code at D = 1,024. Each group of rows has its own block, and the
    # row and column bases make the first rows of a block match columns.
    # The keyed packets wait behind rows, a block load or a drain.
    case.config(1024, batch=512, scale=12.0, row_base=0, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 6), 6)
    case.direction(1)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 6), 6)
    case.block(case.columns(1024), case.lse_set())
    case.direction(2)
    wide_pace(rows(1024, 6), 6)
    case.drain()
    case.direction(3)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 6), 6)
    case.direction(0)
    case.drain()
    case.config(1024, batch=512, scale=12.0, row_base=7, col_base=5)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 6), 6)

    # A config keeps the direction
    case.direction(2)
    case.config(1024, batch=100, scale=-6.0, row_base=2, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 6), 6)
    case.drain()

    # Every code at D = 64 with wrapping indices
    case.config(64, batch=512, scale=12.0, row_base=0xFFFFFFFE, col_base=0xFFFFFFFF)
    for code in (1, 2, 3, 0):
        case.direction(code)
        case.block(case.columns(64), case.lse_set())
        narrow_pace(rows(64, 8), 8)
    case.drain()

    # A row whose body beat looks like a keyed header, so that only a header
    # may act. The block is zero on the two dimensions of the key.
    case.direction(1)
    columns = case.columns(64)
    for column in columns:
        column[18:20] = [0, 0]
    case.block(columns, case.lse_set())
    elements = case.elements(64)
    elements[16] = (elements[16] & 0xFFF0) | 5
    elements[18:20] = [DIRECTION_KEY & 0xFFFF, DIRECTION_KEY >> 16]
    case.row(elements, case.lse())
    case.row(case.elements(64), case.lse())
    case.drain()

    # Headers of other types that carry the key must leave the direction
    # (rows only here) as it is: ignored types, rows whose LSE has the key's
    # bits, and a config whose N is the key and whose width code puts 10 in
    # bits 9:8
    case.block(case.columns(64), case.lse_set())
    for kind in (0, 6, 9, 15):
        case.keyed_other(kind, 2)
        rows(64, 2)
    for _ in range(4):
        case.row(case.elements(64), DIRECTION_KEY)
    case.drain()
    case.config(192, batch=DIRECTION_KEY, scale=12.0, row_base=0, col_base=0)
    case.block(case.columns(192), case.lse_set())
    rows(192, 4)
    case.drain()

    # Rows whose every body beat looks like a keyed header with code 2, sent
    # with gaps so that beats wait at the pin register with w_ready low
    # during a pass. The block is zero on the key's dimensions.
    case.config(64, batch=512, scale=12.0, row_base=0, col_base=0)
    columns = case.columns(64)
    for column in columns:
        for beat in range(4):
            column[16 * beat + 2:16 * beat + 4] = [0, 0]
    case.block(columns, case.lse_set())
    gaps = case.random_gaps(0.5, 3)
    for _ in range(16):
        elements = case.elements(64)
        for beat in range(4):
            elements[16 * beat] = (elements[16 * beat] & 0xFCF0) | (2 << 8) | 5
            elements[16 * beat + 2:16 * beat + 4] = [DIRECTION_KEY & 0xFFFF, DIRECTION_KEY >> 16]
        case.row(elements, case.lse(), gap=rng.choice([0, 0, 1, 2]), inner_gaps=gaps)
    case.drain()

    # Zero rows make S = 0. An LSE of -88.5 gives an exponential above
    # 2^127 that only a one-sided code doubles to infinity.
    case.config(64, batch=1, scale=1.0, row_base=0, col_base=0)
    case.block(case.columns(64, 0.3), [100.0, -88.5, 90.0, 3.0])
    for code in (0, 1, 2, 3):
        case.direction(code)
        case.row([0] * 64, -88.5)
        case.drain()
        case.row([0] * 64, 2.0)
        case.drain()

    # Infinite and NaN LSE values on the side that a code ignores
    case.block(case.columns(64, 0.3), [0x7FC00000, 0xFF800000, 0x7F800000, 1.5])
    for code in (1, 2, 0):
        case.direction(code)
        for lse in (1.0, 0x7FC12345, 0xFF800000, 0x7F800000):
            case.row(case.elements(64, 0.3), lse)
            case.drain()

    # A scale whose s / 2N flushes to zero where s / N would not
    case.config(64, batch=1, scale=0x00C00000, row_base=0, col_base=0)
    case.block(case.columns(64, 0.3), case.lse_set())
    for code in (1, 2):
        case.direction(code)
        rows(64, 3)
    case.drain()

    # A reset in the middle of a row in columns-only mode
    case.config(1024, batch=64, scale=8.0, row_base=1, col_base=0)
    case.direction(2)
    case.block(case.columns(1024), case.lse_set())
    rows(1024, 3)
    cut = case.beats_in_segment() + 30
    rows(1024, 2)
    case.reset(AFTER_BEATS, cut)

    # After reset the direction is both ways again without a packet
    case.config(1024, batch=64, scale=8.0, row_base=1, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    rows(1024, 3)
    case.drain()

    # An idle engine with a keyed packet behind a lone row
    case.wait_for_rows()
    case.row(case.elements(1024), case.lse())
    case.direction(1)
    rows(1024, 2)
    case.drain()
    return case


def key():
    case = Case("key", credits=64, seed=112, revision="key")
    rng = case.random

    def other_code():
        # A code whose effect differs from the direction in force, so that
        # a half key taken by mistake shows in the gradients
        return rng.choice([code for code in range(4) if code % 3 != case.engine.direction % 3])

    def one_off(word):
        return word ^ (1 << rng.randrange(32))

    def half_keyed():
        # One half exact, the other random or one bit off, and now and then
        # neither half
        for _ in range(rng.choice([1, 1, 2, 3, 6])):
            pick = rng.random()
            if pick < 0.35:
                case.half_key(other_code(), low=DIRECTION_KEY, high=rng.choice([None, one_off(DIRECTION_KEY_HIGH)]))
            elif pick < 0.7:
                case.half_key(other_code(), low=rng.choice([None, one_off(DIRECTION_KEY)]), high=DIRECTION_KEY_HIGH)
            elif pick < 0.85:
                case.half_key(other_code(), low=one_off(DIRECTION_KEY), high=one_off(DIRECTION_KEY_HIGH))
            else:
                case.half_key(other_code())

    def rows(dims, count):
        first = len(case.row_starts[0])
        for index in range(count):
            case.row(case.elements(dims), case.lse())
            if index + 1 < count:
                half_keyed()
        return first

    def wide_pace(first, count):
        for row in range(first, first + count - 1):
            case.pace(row, row + 1, 256)

    def narrow_pace(first, count):
        for row in range(first, first + count - 2):
            case.pace(row, row + 2, 80)

    # Every code at D = 1,024 with the full key, behind rows, a block load
    # or a drain, and half-keyed packets between rows at full rate
    case.config(1024, batch=512, scale=12.0, row_base=0, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 4), 4)
    case.full_key(1)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 4), 4)
    case.block(case.columns(1024), case.lse_set())
    case.full_key(2)
    wide_pace(rows(1024, 4), 4)
    case.drain()
    case.full_key(3)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 4), 4)

    # A drain and a config between keep the direction
    case.full_key(1)
    case.drain()
    case.config(1024, batch=100, scale=-6.0, row_base=2, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    wide_pace(rows(1024, 4), 4)
    case.full_key(0)
    wide_pace(rows(1024, 3), 3)
    case.drain()

    # Every code at D = 64 with wrapping indices and rows in flight around
    # the half-keyed packets
    case.config(64, batch=512, scale=12.0, row_base=0xFFFFFFFE, col_base=0xFFFFFFFF)
    for code in (2, 1, 3, 0):
        case.full_key(code)
        case.block(case.columns(64), case.lse_set())
        narrow_pace(rows(64, 6), 6)
    case.drain()

    # Headers of other types with both halves in 95:32 and code 2 leave
    # rows only as it is: ignored types, a block, rows whose LSE is the
    # first half, a drain, and a config whose N and s are the two halves.
    # The config's s is huge, so its rows and block are tiny.
    case.full_key(1)
    case.block(case.columns(64), case.lse_set(), filler=case.keyed_filler(2))
    for kind in (0, 6, 9, 15):
        case.keyed_other(kind, 2, key_high=DIRECTION_KEY_HIGH)
        rows(64, 2)
    for _ in range(3):
        case.row(case.elements(64), DIRECTION_KEY, filler=case.keyed_filler(2))
    case.drain(filler=case.keyed_filler(2))
    case.config(192, batch=DIRECTION_KEY, scale=DIRECTION_KEY_HIGH, row_base=0, col_base=0)
    case.block(case.columns(192, 1e-12), case.lse_set())
    for _ in range(3):
        case.row(case.elements(192, 1e-12), case.lse())
    case.drain()

    # Body beats that look fully keyed with code 2: every row beat, and one
    # block beat. Rows and block are zero where the other holds a key. The
    # rows after the first come with gaps, so that beats wait at the pin
    # register during a pass. The first finds the engine idle and is sent
    # whole, because after a gap in the source the port can hold an idle
    # row's last beats for a cycle, which the bench counts as an error.
    case.config(64, batch=512, scale=12.0, row_base=0, col_base=0)
    keyed_body = [DIRECTION_KEY & 0xFFFF, DIRECTION_KEY >> 16, DIRECTION_KEY_HIGH & 0xFFFF, DIRECTION_KEY_HIGH >> 16]
    columns = case.columns(64)
    for column in columns:
        for beat in range(4):
            column[16 * beat + 2:16 * beat + 6] = [0] * 4
    columns[0][8] = (columns[0][8] & 0xFCF0) | (2 << 8) | 5
    columns[2][8], columns[3][8] = keyed_body[0:2]
    columns[0][9], columns[1][9] = keyed_body[2:4]
    case.block(columns, case.lse_set())
    gaps = case.random_gaps(0.5, 3)
    for index in range(10):
        elements = case.elements(64)
        for beat in range(4):
            elements[16 * beat] = (elements[16 * beat] & 0xFCF0) | (2 << 8) | 5
            elements[16 * beat + 2:16 * beat + 6] = keyed_body
        elements[8:10] = [0, 0]
        if index == 0:
            case.row(elements, case.lse())
        else:
            case.row(elements, case.lse(), gap=rng.choice([0, 0, 1, 2]), inner_gaps=gaps)
    case.drain()

    # A reset in the middle of a row in columns-only mode
    case.config(1024, batch=64, scale=8.0, row_base=1, col_base=0)
    case.full_key(2)
    case.block(case.columns(1024), case.lse_set())
    rows(1024, 3)
    cut = case.beats_in_segment() + 30
    rows(1024, 2)
    case.reset(AFTER_BEATS, cut)

    # Both ways again without a packet, then half keys on an idle engine
    # and the full key behind a lone row
    case.config(1024, batch=64, scale=8.0, row_base=1, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    rows(1024, 3)
    case.drain()
    case.wait_for_rows()
    case.half_key(1, low=DIRECTION_KEY)
    case.half_key(2, high=DIRECTION_KEY_HIGH)
    case.row(case.elements(1024), case.lse())
    case.full_key(1)
    rows(1024, 2)
    case.drain()
    return case


def idle_gap():
    case = Case("idle_gap", credits=64, seed=113)
    rng = case.random

    def idle_row(dims, waits=None):
        case.wait_for_rows()
        inner_gaps = iter(waits).__next__ if waits else None
        case.row(case.elements(dims), case.lse(), gap=rng.choice([0, 1, 2]), inner_gaps=inner_gaps)

    def wide_waits(last):
        waits = [rng.choice([0, 0, 1, 2, 3]) for _ in range(64)]
        waits[-1] = last
        return waits

    # Each row waits for the one before it to leave, so the engine is idle
    # at every row header. The waits are the source's idle cycles before
    # body beats 1 to D / 16. An odd wait before the last beat held it on
    # the frozen RTL, an even one or none did not.
    case.config(64, batch=256, scale=12.0, row_base=0, col_base=0)
    case.block(case.columns(64), case.lse_set())
    idle_row(64)
    for waits in ((0, 0, 0, 1), (0, 0, 0, 3), (1, 0, 2, 1), (2, 1, 3, 1), (1, 1, 1, 1),
                  (0, 0, 0, 2), (3, 1, 2, 0)):
        idle_row(64, waits)
    idle_row(64)
    case.wait_for_rows()
    case.drain()

    # The same at D = 1,024, whose body is 64 beats
    case.config(1024, batch=256, scale=12.0, row_base=0, col_base=0)
    case.block(case.columns(1024), case.lse_set())
    idle_row(1024)
    for last in (1, 3, 0):
        idle_row(1024, wide_waits(last))
    case.wait_for_rows()
    case.drain()
    return case


# The stream does not depend on the revision, so expectations for the frozen
# RTL and revision dir can be written from the same stream
def random_gap(revision="key"):
    case = Case("random_gap", credits=64, seed=114, revision=revision)
    rng = case.random
    case.credit_delays = [rng.randint(1, 24) if rng.random() < 0.9 else rng.randint(40, 160) for _ in range(101)]
    body_gaps = case.random_gaps(0.3, 4)
    small_gaps = case.random_gaps(0.1, 2)
    after_drain = 0

    def head_gap():
        return rng.choice([0, 0, 1, 2, 3, 5, 8, 21])

    # An odd wait before the last body beat holds an idle row on the
    # released RTL. The bench stops at its tenth error, so only nine idle
    # rows get one and the rest wait an even number of cycles or none.
    def last_wait(odd):
        return rng.choice([1, 3, 5, 7] if odd else [0, 2, 2, 4, 6])

    def ignored(low_half):
        pick = rng.random()
        if pick < 0.4:
            case.ignored(rng.choice([0] + list(range(6, 16))), gap=head_gap())
        elif pick < 0.6:
            case.half_key(rng.randrange(4), high=DIRECTION_KEY_HIGH, gap=head_gap())
        elif pick < 0.8 or not low_half:
            case.half_key(rng.randrange(4), gap=head_gap())
        else:
            case.half_key(rng.randrange(4), low=DIRECTION_KEY, gap=head_gap())

    def settle():
        # A row sent within a drain's beats is not an idle row
        nonlocal after_drain
        gap, after_drain = after_drain, 0
        return gap

    # Packets between the wait and an idle row. Revision dir takes the low
    # half alone as a key and holds it at the barrier, so it is sent only
    # here and never between paced rows.
    def idle_row(dims, odd):
        case.wait_for_rows()
        steps = []
        if rng.random() < 0.35:
            steps.append(lambda: case.full_key(rng.randrange(4), gap=head_gap()))
        if rng.random() < 0.4:
            steps.extend(lambda: ignored(True) for _ in range(rng.randint(1, 3)))
        if rng.random() < 0.15:
            steps.append(lambda: case.config(dims, batch=rng.choice([64, 256, 512]),
                                             scale=rng.choice([8.0, 12.0, 16.0]), gap=head_gap()))
        if rng.random() < 0.2:
            steps.append(lambda: case.block(case.columns(dims), case.lse_set(), gap=head_gap(),
                                            inner_gaps=body_gaps))
        rng.shuffle(steps)
        waits = [body_gaps() for _ in range(dims // 16)]
        waits[-1] = last_wait(odd)
        gap = settle() + head_gap()
        for step in steps:
            step()
        case.row(case.elements(dims), case.lse(), gap=gap, inner_gaps=iter(waits).__next__)

    def burst(dims, count):
        first = len(case.row_starts[0])
        settle()
        for index in range(count):
            if index and rng.random() < 0.5:
                for _ in range(rng.randint(1, 3)):
                    ignored(False)
            waits = [small_gaps() for _ in range(dims // 16)]
            waits[-1] = rng.choice([0, 0, 2])
            case.row(case.elements(dims), case.lse(), gap=rng.choice([0, 0, 1, 2]), inner_gaps=iter(waits).__next__)
        if dims == 1024:
            for row in range(first, first + count - 1):
                case.pace(row, row + 1, 256)

    def send_drain(dims):
        nonlocal after_drain
        if rng.random() < 0.5:
            case.wait_for_rows()
        if rng.random() < 0.3:
            case.full_key(rng.randrange(4), gap=head_gap())
        case.drain(gap=head_gap())
        after_drain = dims + 16

    # Idle rows, bursts and drains in random order, with a fixed number of
    # idle rows at each width
    for dims, idle, odd, bursts, longest, drains in ((1024, 12, 3, 5, 6, 3), (64, 40, 6, 6, 8, 8)):
        case.wait_for_rows()
        case.config(dims, batch=512, scale=12.0, gap=settle() + head_gap())
        case.block(case.columns(dims), case.lse_set(), gap=head_gap(), inner_gaps=body_gaps)
        episodes = ["idle"] * idle + ["burst"] * bursts + ["drain"] * drains
        rng.shuffle(episodes)
        odd_rows = set(rng.sample(range(idle), odd))
        idle_count = 0
        for episode in episodes:
            if episode == "idle":
                idle_row(dims, idle_count in odd_rows)
                idle_count += 1
            elif episode == "burst":
                burst(dims, rng.randint(3, longest))
            else:
                send_drain(dims)
        send_drain(dims)
    return case


RUNS = [workload, narrow, drain, width, block, credit, reset, gap, flush, special, direction, key, idle_gap,
        random_gap]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    for build in RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        case = build()
        rg_total, cg_total = case.write(arguments.out / case.name)
        print(f"{case.name}: {len(case.entries)} west entries, {rg_total} row-gradient beats, "
              f"{cg_total} drain beats, {len(case.segments)} segments")


if __name__ == "__main__":
    main()

"""Packet-level reference model of the engine: west beats in, east beats out."""

from sge_fp import (
    BOTH_WAYS,
    F32_ONE,
    bf16_mul,
    coefficient,
    coefficient_scale,
    f32_add,
)

COLS = 4
LANES = 4
MAX_DIMS = 1024
MASK32 = 0xFFFFFFFF

CONFIG, BLOCK, ROW, DRAIN, DIRECTION = 1, 2, 3, 4, 5
DIRECTION_KEY = 0x0D1EC7ED
DIRECTION_KEY_HIGH = 0x64C0DE64

# Loss-direction key by revision, as (bits from 32 up, width). Revisions
# without one ignore every type-5 packet.
REVISION_KEYS = {
    "875": None,
    "910": None,
    "1000": None,
    "dir": (DIRECTION_KEY, 32),
    "spare": (DIRECTION_KEY, 32),
    "key": ((DIRECTION_KEY_HIGH << 32) | DIRECTION_KEY, 64),
}


class StaleData(Exception):
    """A row read a stationary word that no block has written since reset."""


# Packet encoding

def config_packet(width_code, batch, scale, row_base, col_base, filler=0):
    fields = ((width_code & 0xF) << 8) | (batch << 32) | (scale << 64)
    fields |= (row_base << 96) | (col_base << 128)
    used = (0xF << 8) | (((1 << 128) - 1) << 32) | 0xF
    return [(filler & ~used) | fields | CONFIG]


def block_packet(lse_col, columns, dims, filler=0):
    header = BLOCK
    for j in range(COLS):
        header |= lse_col[j] << (128 + 32 * j)
    used = (((1 << 128) - 1) << 128) | 0xF
    beats = [(filler & ~used) | header]
    for word in range(dims // 4):
        beat = 0
        for lane in range(LANES):
            for j in range(COLS):
                beat |= columns[j][4 * word + lane] << (64 * lane + 16 * j)
        beats.append(beat)
    return beats


def row_packet(lse_row, elements, filler=0):
    used = (MASK32 << 32) | 0xF
    beats = [(filler & ~used) | (lse_row << 32) | ROW]
    for index in range(len(elements) // 16):
        beat = 0
        for offset in range(16):
            beat |= elements[16 * index + offset] << (16 * offset)
        beats.append(beat)
    return beats


def drain_packet(filler=0):
    return [(filler & ~0xF) | DRAIN]


def direction_packet(code, filler=0, key=DIRECTION_KEY, key_high=None):
    """Type 5 with key in 63:32, and key_high in 95:64 unless it is None."""
    used = (MASK32 << 32) | (0x3 << 8) | 0xF
    fields = (key << 32) | ((code & 0x3) << 8) | DIRECTION
    if key_high is not None:
        used |= MASK32 << 64
        fields |= key_high << 64
    return [(filler & ~used) | fields]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Engine

class SgeEngine:
    def __init__(self, revision="dir"):
        if revision not in REVISION_KEYS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.key = REVISION_KEYS[revision]
        self.rg_beats = []
        self.drains = []
        self.reset()

    @staticmethod
    def _empty_buffer():
        return {"words": [None] * (MAX_DIMS // 4), "lse": [0] * COLS, "index": [0] * COLS}

    def reset(self):
        self.dims = MAX_DIMS
        self.batch = 1
        self.scale = F32_ONE
        self.c = coefficient_scale(self.scale, self.batch)
        self.row_base = 0
        self.col_base = 0
        self.direction = BOTH_WAYS
        self.accumulator = [[0] * MAX_DIMS for _ in range(COLS)]

        # Stale contents stay, but nothing says which buffer is active after
        # reset, so we forbid reading any word until a block rewrites it.
        self.buffers = [self._empty_buffer(), self._empty_buffer()]
        self.active = 0
        self.swap_pending = False
        self.rows_since_block = 0

        self.packet = []
        self.packet_length = 0

    # Stream parsing

    def feed(self, beat):
        if not self.packet:
            kind = beat & 0xF
            if kind == BLOCK:
                self.packet_length = 1 + self.dims // 4
            elif kind == ROW:
                self.packet_length = 1 + self.dims // 16
            else:
                self.packet_length = 1
        self.packet.append(beat)
        if len(self.packet) == self.packet_length:
            packet = self.packet
            self.packet = []
            self._execute(packet)

    def feed_all(self, beats):
        for beat in beats:
            self.feed(beat)

    def _execute(self, packet):
        kind = packet[0] & 0xF
        if kind == CONFIG:
            self._config(packet[0])
        elif kind == BLOCK:
            self._block(packet)
        elif kind == ROW:
            self._row(packet)
        elif kind == DRAIN:
            self._drain()
        elif kind == DIRECTION and self.keyed(packet[0]):
            self.direction = field(packet[0], 8, 2)

    def keyed(self, beat):
        if self.key is None:
            return False
        key, width = self.key
        return field(beat, 32, width) == key

    def _config(self, beat):
        self.dims = 64 * (field(beat, 8, 4) + 1)
        self.batch = field(beat, 32, 32)
        self.scale = field(beat, 64, 32)
        self.row_base = field(beat, 96, 32)
        self.col_base = field(beat, 128, 32)
        self.c = coefficient_scale(self.scale, self.batch)

    def _block(self, packet):
        # A block that no row has followed yet is simply overwritten
        idle = self.buffers[1 - self.active]
        idle["lse"] = [field(packet[0], 128 + 32 * j, 32) for j in range(COLS)]
        idle["index"] = [(self.col_base + j) & MASK32 for j in range(COLS)]
        for word, beat in enumerate(packet[1:]):
            idle["words"][word] = beat
        self.swap_pending = True
        self.rows_since_block = 0

    def _row(self, packet):
        if self.swap_pending:
            self.active = 1 - self.active
            self.swap_pending = False
        buffer = self.buffers[self.active]
        index = (self.row_base + self.rows_since_block) & MASK32
        self.rows_since_block += 1

        lse_row = field(packet[0], 32, 32)
        elements = []
        for beat in packet[1:]:
            elements.extend(field(beat, 16 * offset, 16) for offset in range(16))

        words = buffer["words"][: self.dims // 4]
        if any(word is None for word in words):
            raise StaleData("row reads a stationary word that no block has written")
        stationary = [
            [[field(word, 64 * lane + 16 * j, 16) for j in range(COLS)] for lane in range(LANES)]
            for word in words
        ]

        coefficients = self.row_coefficients(elements, stationary, lse_row, buffer, index)
        self._row_gradient(coefficients, stationary)
        self._column_gradient(coefficients, elements)

    def row_coefficients(self, elements, stationary, lse_row, buffer, index):
        local_dims = self.dims // 4
        lane_partials = []
        for lane in range(LANES):
            partials = []
            for j in range(COLS):
                sums = [0, 0, 0, 0]
                for m in range(local_dims):
                    product = bf16_mul(elements[4 * m + lane], stationary[m][lane][j])
                    sums[m % 4] = f32_add(sums[m % 4], product)
                partials.append(f32_add(f32_add(sums[0], sums[1]), f32_add(sums[2], sums[3])))
            lane_partials.append(partials)

        coefficients = []
        for j in range(COLS):
            similarity = f32_add(
                f32_add(lane_partials[0][j], lane_partials[1][j]),
                f32_add(lane_partials[2][j], lane_partials[3][j]),
            )
            one_hot = index == buffer["index"][j]
            coefficients.append(
                coefficient(similarity, self.scale, self.c, lse_row, buffer["lse"][j], one_hot,
                            self.direction)
            )
        return coefficients

    def _row_gradient(self, coefficients, stationary):
        for m in range(self.dims // 4):
            beat = 0
            for lane in range(LANES):
                terms = [bf16_mul(coefficients[j], stationary[m][lane][j]) for j in range(COLS)]
                value = f32_add(f32_add(terms[0], terms[1]), f32_add(terms[2], terms[3]))
                beat |= value << (32 * lane)
            self.rg_beats.append(beat)

    def _column_gradient(self, coefficients, elements):
        for j in range(COLS):
            column = self.accumulator[j]
            for d in range(self.dims):
                column[d] = f32_add(column[d], bf16_mul(coefficients[j], elements[d]))

    def _drain(self):
        beats = []
        for m in range(self.dims // 4):
            for j in range(COLS):
                beat = 0
                for lane in range(LANES):
                    beat |= self.accumulator[j][4 * m + lane] << (32 * lane)
                beats.append(beat)
        for j in range(COLS):
            for d in range(self.dims):
                self.accumulator[j][d] = 0
        self.drains.append(beats)

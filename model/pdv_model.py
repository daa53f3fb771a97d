"""Bit-exact reference model of the Mazama-PDV pattern-data verifier."""

import zlib
from collections import deque

SHOT = 0
TILE_END = 1
TRAILER = 2
RESERVED = 3

TILE_PIXELS = 32
PIXEL_NM = 1024
TILE_NM = TILE_PIXELS * PIXEL_NM
PIXEL_COUNT = TILE_PIXELS * TILE_PIXELS
PIXEL_MAX = 0xFFFF
FLAG_COUNT_MAX = 255
REFERENCE_BEATS = 128
RECORDS_PER_BEAT = 4


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def record_type(record):
    return bits(record, 62, 2)


def decode(record):
    return {
        "x": bits(record, 0, 18),
        "y": bits(record, 18, 18),
        "width": bits(record, 36, 10),
        "height": bits(record, 46, 10),
        "dose": bits(record, 56, 6),
        "type": record_type(record),
    }


def encode(x, y, width, height, dose, kind=SHOT):
    return (
        (x & 0x3FFFF)
        | (y & 0x3FFFF) << 18
        | (width & 0x3FF) << 36
        | (height & 0x3FF) << 46
        | (dose & 0x3F) << 56
        | (kind & 0x3) << 62
    )


def shot(x, y, width, height, dose):
    return encode(x, y, width, height, dose, SHOT)


def tile_end(column, row, filler=0):
    # only x[17:15] and y[17:15] are read, the rest may carry anything
    filler &= ~((0x7 << 15) | (0x7 << 33) | (0x3 << 62))
    return filler | column << 15 | row << 33 | TILE_END << 62


def trailer(crc_sum, count, spare=0):
    return (crc_sum & 0xFFFFFFFF) | (count & 0xFFFFFFF) << 32 | (spare & 0x3) << 60 | TRAILER << 62


def reserved(payload=0):
    return (payload & ((1 << 62) - 1)) | RESERVED << 62


def null_record(payload=0, keep_width=False):
    # clear width or height, whichever the caller keeps nonzero
    payload &= (1 << 62) - 1
    if keep_width:
        return payload & ~(0x3FF << 46)
    return payload & ~(0x3FF << 36)


def is_null(record):
    return record_type(record) == SHOT and (bits(record, 36, 10) == 0 or bits(record, 46, 10) == 0)


def is_shot(record):
    return record_type(record) == SHOT and not is_null(record)


def record_crc(record):
    return zlib.crc32(record.to_bytes(8, "little"))


def tile_index(record):
    return (bits(record, 15, 3), bits(record, 33, 3))


def overlaps(offset, size):
    first = min(size, PIXEL_NM - offset)
    return first, size - first


def footprint(record):
    """Pixels of a shot with their overlaps, as (px, py, ax, ay), px and py up to 32."""
    fields = decode(record)
    px = bits(fields["x"], 10, 5)
    py = bits(fields["y"], 10, 5)
    ax = overlaps(bits(fields["x"], 0, 10), fields["width"])
    ay = overlaps(bits(fields["y"], 0, 10), fields["height"])
    return [(px + i, py + j, ax[i], ay[j]) for j in (0, 1) for i in (0, 1)]


def crosses_tile(record):
    return any((px > 31 or py > 31) and ax * ay > 0 for px, py, ax, ay in footprint(record))


def contributions(record):
    """Nonzero contributions of an accepted shot as (px, py, value)."""
    dose = bits(record, 56, 6)
    result = []
    for px, py, ax, ay in footprint(record):
        value = ax * ay * dose >> 14
        if value:
            result.append((px, py, value))
    return result


def bank_words(record):
    """Coverage bank and word of every pixel an accepted shot reaches."""
    if bits(record, 56, 6) == 0:
        return {}
    reach = {}
    for px, py, ax, ay in footprint(record):
        if ax * ay:
            reach[(py & 1) << 1 | (px & 1)] = (py >> 1) << 2 | (px >> 3)
    return reach


def read_order():
    """Pixels as (px, py) in compare read order, which is also reference beat order."""
    order = []
    for beat in range(REFERENCE_BEATS):
        py = 2 * (beat // 8) + beat % 2
        px = 8 * ((beat // 2) % 4)
        order.extend((px + n, py) for n in range(8))
    return order


READ_ORDER = read_order()


def reference_beats(reference):
    """The 128 beats of a reference tile given as reference[py][px]."""
    beats = []
    for beat in range(REFERENCE_BEATS):
        value = 0
        for n in range(8):
            px, py = READ_ORDER[beat * 8 + n]
            value |= (reference[py][px] & PIXEL_MAX) << (16 * n)
        beats.append(value)
    return beats


def compare(coverage, reference, threshold):
    fail_count = 0
    worst_diff = 0
    worst_pixel = READ_ORDER[0]
    for px, py in READ_ORDER:
        diff = abs(coverage[py][px] - reference[py][px])
        if diff > threshold:
            fail_count += 1
        if diff > worst_diff:
            worst_diff = diff
            worst_pixel = (px, py)
    return fail_count, worst_diff, worst_pixel


def tile_record(fail_count, worst_diff, worst_pixel, index, flag_count, index_mismatch):
    return (
        fail_count
        | worst_diff << 11
        | worst_pixel[0] << 27
        | worst_pixel[1] << 32
        | index[0] << 37
        | index[1] << 40
        | min(flag_count, FLAG_COUNT_MAX) << 43
        | int(index_mismatch) << 51
        | 1 << 62
    )


def field_record(crc_sum, count, sum_mismatch, count_mismatch):
    return crc_sum | count << 32 | int(sum_mismatch) << 60 | int(count_mismatch) << 61 | 2 << 62


def empty_tile():
    return [[0] * TILE_PIXELS for _ in range(TILE_PIXELS)]


def issue_cycles(kinds_and_reach):
    """Cycles to issue one beat under the greedy rule, from (type, reach) of its records."""
    cycles = 1
    current = {}
    after_terminator = False
    for kind, reach in kinds_and_reach:
        if after_terminator:
            cycles += 1
            current = {}
            after_terminator = False
        if any(current.get(bank, word) != word for bank, word in reach.items()):
            cycles += 1
            current = {}
        current.update(reach)
        if kind in (TILE_END, TRAILER):
            after_terminator = True
    return cycles


class Verifier:
    """Stream-order model of one block from its core reset on."""

    def __init__(self, threshold=0):
        self.threshold = threshold
        self.references = deque()
        self.reset()

    def reset(self):
        self.coverage = empty_tile()
        self.first_index = None
        self.flags_since_tile_end = 0
        self.flag_total = 0
        self.crc_sum = 0
        self.shot_count = 0
        self.references.clear()
        self.results = []

    def add_reference(self, reference):
        self.references.append(reference)

    def flag(self):
        self.flags_since_tile_end += 1
        self.flag_total += 1

    def push(self, record):
        """Takes one record and returns its bank reach for the issue rule."""
        kind = record_type(record)

        if kind == RESERVED:
            self.flag()
            return {}

        if kind == TILE_END:
            self.finish_tile(tile_index(record))
            return {}

        if kind == TRAILER:
            self.finish_field(bits(record, 0, 32), bits(record, 32, 28))
            return {}

        if is_null(record):
            return {}

        self.crc_sum = (self.crc_sum + record_crc(record)) & 0xFFFFFFFF
        self.shot_count = (self.shot_count + 1) & 0xFFFFFFF
        index = tile_index(record)
        stray = self.first_index is not None and index != self.first_index
        if self.first_index is None:
            self.first_index = index
        if stray or crosses_tile(record):
            self.flag()
            return {}

        for px, py, value in contributions(record):
            self.coverage[py][px] = min(PIXEL_MAX, self.coverage[py][px] + value)
        return bank_words(record)

    def finish_tile(self, index):
        if not self.references:
            raise ValueError("tile end without a reference tile")
        reference = self.references.popleft()
        fail_count, worst_diff, worst_pixel = compare(self.coverage, reference, self.threshold)
        mismatch = self.first_index is not None and self.first_index != index
        self.results.append(
            tile_record(fail_count, worst_diff, worst_pixel, index, self.flags_since_tile_end, mismatch)
        )
        self.coverage = empty_tile()
        self.first_index = None
        self.flags_since_tile_end = 0

    def finish_field(self, expected_sum, expected_count):
        self.results.append(
            field_record(
                self.crc_sum,
                self.shot_count,
                self.crc_sum != expected_sum,
                self.shot_count != expected_count,
            )
        )
        self.crc_sum = 0
        self.shot_count = 0
        self.first_index = None


def self_test():
    assert record_crc(0x0706050403020100) == 0x88AA689F
    assert contributions(shot(0, 0, 1023, 1023, 63)) == [(0, 0, 4024)]
    assert crosses_tile(shot(31 * 1024 + 10, 0, 1014, 5, 1)) is False
    assert crosses_tile(shot(31 * 1024 + 10, 0, 1015, 5, 1)) is True
    row = [shot(x, 100, 600, 500, 40) for x in (6800, 7900, 8900)]
    assert issue_cycles([(SHOT, bank_words(r)) for r in row]) == 3
    row = [shot(x, 100, 900, 500, 40) for x in (6500, 7500, 8500, 9500)]
    assert issue_cycles([(SHOT, bank_words(r)) for r in row]) == 3


if __name__ == "__main__":
    self_test()
    print("model self test passed")

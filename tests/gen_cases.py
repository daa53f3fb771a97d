#!/usr/bin/env python3
"""Writes the bench's stimulus and expected result records into tests/cases/."""

import argparse
import os
import random
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import pdv_model as pm  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SEGMENT_MAGIC = 0x50445654
NO_THRESHOLD = 0xFFFFFFFF
DURING_PASS = 1 << 16


class Case:
    """One bench run: shot beats, reference beats, expected records and segment bounds."""

    def __init__(self, name):
        self.name = name
        self.rng = random.Random(name)
        self.model = pm.Verifier()
        self.beats = []
        self.references = []
        self.results = []
        self.segments = []
        self.pending = []
        self.segment = None
        self.shots_per_beat = []
        self.beat_cycles = Counter()

    # segments

    def begin(self, threshold=None, core_reset=False, during_pass=False):
        if core_reset:
            self.flush()
            self.model.reset()
        if threshold is not None:
            self.model.threshold = threshold
        self.segment = {
            "shot_start": len(self.beats),
            "ref_start": len(self.references),
            "res_start": len(self.results) + len(self.model.results),
            "threshold": NO_THRESHOLD if threshold is None else threshold | (DURING_PASS if during_pass else 0),
        }

    def end(self, ref_end=None):
        self.flush()
        self.results.extend(self.model.results)
        self.model.results = []
        segment = self.segment
        segment["shot_end"] = len(self.beats)
        segment["ref_end"] = len(self.references) if ref_end is None else ref_end
        segment["res_end"] = len(self.results)
        segment["flag_total"] = self.model.flag_total & 0xFFFFFFFF
        self.segments.append(segment)
        self.segment = None

    # records

    def add(self, record, tracked=True):
        reach = self.model.push(record) if tracked else {}
        self.pending.append((record, pm.record_type(record), reach))
        if len(self.pending) == pm.RECORDS_PER_BEAT:
            self.emit()

    def add_all(self, records, tracked=True):
        for record in records:
            self.add(record, tracked)

    def emit(self):
        value = 0
        for slot, (record, _, _) in enumerate(self.pending):
            value |= record << (64 * slot)
        self.beats.append(value)
        cycles = pm.issue_cycles([(kind, reach) for _, kind, reach in self.pending])
        self.beat_cycles[cycles] += 1
        self.shots_per_beat.append(sum(1 for record, _, _ in self.pending if pm.is_shot(record)))
        self.pending = []

    def filler(self):
        payload = self.rng.getrandbits(62)
        return pm.null_record(payload, keep_width=self.rng.random() < 0.5)

    def flush(self):
        while self.pending:
            self.add(self.filler())

    def beat(self, *records):
        """Starts a new beat with these records in slot order."""
        self.flush()
        assert len(records) <= pm.RECORDS_PER_BEAT
        self.add_all(records)
        self.flush()

    # tiles and fields

    def coverage(self):
        return [row[:] for row in self.model.coverage]

    def reference(self, reference, tracked=True):
        if tracked:
            self.model.add_reference(reference)
        self.references.extend(pm.reference_beats(reference))

    def end_tile(self, column, row, reference=None, filler=0):
        if reference is None:
            reference = perturbed(self.coverage(), self.rng)
        elif callable(reference):
            reference = reference(self.coverage())
        self.reference(reference)
        self.add(pm.tile_end(column, row, filler))

    def end_field(self, sum_delta=0, count_delta=0, spare=0):
        crc_sum = (self.model.crc_sum + sum_delta) & 0xFFFFFFFF
        count = (self.model.shot_count + count_delta) & 0xFFFFFFF
        self.add(pm.trailer(crc_sum, count, spare))

    # output

    def write(self):
        write_hex(self.name, "shot", "shot beats, record 0 in bits [63:0]", self.beats, 64)
        write_hex(self.name, "ref", "reference beats, pixel 0 in bits [15:0]", self.references, 32)
        write_hex(self.name, "res", "expected result records in port order", self.results, 16)
        words = [SEGMENT_MAGIC, len(self.segments)]
        for segment in self.segments:
            words.extend(
                segment[key]
                for key in (
                    "shot_start",
                    "shot_end",
                    "ref_start",
                    "ref_end",
                    "res_start",
                    "res_end",
                    "threshold",
                    "flag_total",
                )
            )
        write_hex(self.name, "seg", "segments: shot, reference and result bounds, threshold, flag total", words, 8)

    def report(self):
        cycles = self.beat_cycles
        total = sum(count * key for key, count in cycles.items())
        shots = sum(self.shots_per_beat)
        print(
            f"{self.name}: {len(self.beats)} beats, {shots} shots, {len(self.references)} reference beats, "
            f"{len(self.results)} records, {len(self.segments)} segments"
        )
        if total:
            spread = ", ".join(f"{key}: {cycles[key]}" for key in sorted(cycles))
            print(f"  issue cycles {total}, {shots / total:.3f} shots per cycle, beats by cycles {spread}")


def write_hex(name, kind, content, values, digits):
    path = os.path.join(CASES, f"{name}_{kind}.hex")
    with open(path, "w", newline="\n") as handle:
        handle.write("// generated by tests/gen_cases.py\n")
        handle.write(f"// {name} {content}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# tile content


def perturbed(coverage, rng, small=24, small_limit=8, large=0, large_range=(1, 400)):
    """A reference near the coverage: `small` pixels off by up to small_limit, `large` further off."""
    reference = [row[:] for row in coverage]
    pixels = rng.sample(range(pm.PIXEL_COUNT), small + large)
    for number, pixel in enumerate(pixels):
        if number < small:
            delta = rng.randint(0, small_limit)
        else:
            delta = rng.randint(*large_range)
        if rng.random() < 0.5:
            delta = -delta
        py, px = divmod(pixel, pm.TILE_PIXELS)
        reference[py][px] = max(0, min(pm.PIXEL_MAX, reference[py][px] + delta))
    return reference


def exact(coverage):
    return coverage


def offsets(changes):
    """A reference that differs from the coverage by exactly |delta| at the given pixels."""

    def build(coverage):
        reference = [line[:] for line in coverage]
        for (px, py), delta in changes.items():
            value = coverage[py][px] + delta
            if not 0 <= value <= pm.PIXEL_MAX:
                value = coverage[py][px] - delta
            reference[py][px] = value
        return reference

    return build


def overwrite(values):
    def build(tile):
        tile = [line[:] for line in tile]
        for (px, py), value in values.items():
            tile[py][px] = value
        return tile

    return build


def random_tile(rng, low=0, high=pm.PIXEL_MAX):
    return [[rng.randint(low, high) for _ in range(pm.TILE_PIXELS)] for _ in range(pm.TILE_PIXELS)]


def origin(column, row):
    return column * pm.TILE_NM, row * pm.TILE_NM


def raster_tile(rng, column, row):
    """Abutting shots row by row across one tile, as a fractured pattern arrives."""
    x0, y0 = origin(column, row)
    shots = []
    y = 0
    while y < pm.TILE_NM:
        height = min(rng.randint(400, 1000), pm.TILE_NM - y)
        x = 0
        while x < pm.TILE_NM:
            width = min(rng.randint(300, 1000), pm.TILE_NM - x)
            shots.append(pm.shot(x0 + x, y0 + y, width, height, rng.randint(16, 63)))
            x += width
        y += height
    return shots


def random_shot(rng, column, row, area=(0, 0, 32, 32), size=(1, 1023), dose=(0, 63)):
    """A shot inside the pixel area (px0, py0, px1, py1), end exclusive."""
    x0, y0 = origin(column, row)
    px0, py0, px1, py1 = area
    width = rng.randint(size[0], min(size[1], (px1 - px0) * pm.PIXEL_NM))
    height = rng.randint(size[0], min(size[1], (py1 - py0) * pm.PIXEL_NM))
    x = rng.randint(px0 * pm.PIXEL_NM, px1 * pm.PIXEL_NM - width)
    y = rng.randint(py0 * pm.PIXEL_NM, py1 * pm.PIXEL_NM - height)
    return pm.shot(x0 + x, y0 + y, width, height, rng.randint(*dose))


def pixel_shot(column, row, px, py, dose=40, width=700, height=600, offset=100):
    x0, y0 = origin(column, row)
    return pm.shot(x0 + px * pm.PIXEL_NM + offset, y0 + py * pm.PIXEL_NM + offset, width, height, dose)


def full_pixel(column, row, px, py, width=1023, height=1023, dose=63):
    return pixel_shot(column, row, px, py, dose, width, height, offset=0)


def block_beat(rng, column, row):
    """Four shots inside one 8 x 2 pixel block, which share one word of every bank."""
    bx = rng.randrange(4)
    by = rng.randrange(16)
    area = (8 * bx, 2 * by, 8 * bx + 8, 2 * by + 2)
    return [random_shot(rng, column, row, area, dose=(1, 63)) for _ in range(4)]


def read_pixel(word, slot):
    """Pixel (px, py) of slot 0 to 15 of compare word 0 to 63."""
    return 8 * (word % 4) + slot % 8, 2 * (word // 4) + slot // 8


def find_contribution(target):
    """A (width, height, dose) whose single-pixel contribution is exactly target."""
    for dose in range(63, 0, -1):
        for width in range(1023, 0, -1):
            height = (target * 16384 + 16383) // (width * dose)
            for candidate in (height, height - 1):
                if 1 <= candidate <= 1023 and width * candidate * dose >> 14 == target:
                    return width, candidate, dose
    raise ValueError(target)


# runs


def workload():
    case = Case("workload")
    rng = case.rng
    for phase, columns in enumerate(((0, 1, 2), (3, 4, 5))):
        case.begin(threshold=24 if phase == 0 else None)
        for number, column in enumerate(columns):
            case.add_all(raster_tile(rng, column, 1))
            failing = 3 if (phase, number) == (1, 1) else 0
            case.end_tile(
                column,
                1,
                lambda coverage: perturbed(coverage, rng, small=40, small_limit=24, large=failing, large_range=(25, 300)),
            )
        case.end_field()
        case.end()
    return case


def peak():
    case = Case("peak")
    rng = case.rng
    case.begin(threshold=10)
    for _ in range(512):
        case.beat(*block_beat(rng, 6, 5))
    case.end()
    case.begin()
    case.end_tile(6, 5, lambda coverage: perturbed(coverage, rng, small=30, small_limit=10, large=4))
    case.end_field()
    case.end()
    return case


def conflicts():
    case = Case("conflicts")
    rng = case.rng
    column, row = 2, 1
    x0, y0 = origin(column, row)

    # the beats of the review finding on issue cycles
    case.begin(threshold=0)
    case.beat(*(pm.shot(x0 + x, y0 + 100, 600, 500, 45) for x in (6800, 7900, 8900)))
    case.beat(*(pm.shot(x0 + x, y0 + 100, 900, 500, 45) for x in (6500, 7500, 8500, 9500)))
    case.beat(*(pm.shot(x0 + x, y0 + 100, 600, 500, 33) for x in (6800, 7900, 8900)), pixel_shot(column, row, 4, 0))

    # four words of one bank, and four shots on one word
    case.beat(*(pixel_shot(column, row, px, 0, dose=50) for px in (0, 8, 16, 24)))
    case.beat(*(full_pixel(column, row, 3, 2) for _ in range(4)))

    # one word updated in back-to-back cycles, then alternating words
    for _ in range(6):
        case.beat(*(pixel_shot(column, row, 5, 4, dose=30) for _ in range(4)))
    for number in range(8):
        px = 5 if number % 2 == 0 else 13
        case.beat(*(pixel_shot(column, row, px, 4, dose=20 + number) for _ in range(4)))
    for _ in range(4):
        case.beat(*(pixel_shot(column, row, px, 6, dose=17) for px in (5, 13, 5, 13)))

    # conflicts along y between pixel row pairs
    case.beat(
        pm.shot(x0 + 3 * 1024 + 600, y0 + 1024 + 800, 800, 500, 40),
        pm.shot(x0 + 3 * 1024 + 600, y0 + 600, 800, 500, 40),
        pm.shot(x0 + 3 * 1024 + 600, y0 + 2 * 1024 + 900, 800, 300, 40),
        pm.shot(x0 + 3 * 1024 + 600, y0 + 1024 + 800, 800, 500, 40),
    )

    # zero dose reaches no bank, a contribution that rounds to zero still does
    case.beat(
        pixel_shot(column, row, 9, 9, dose=0),
        pixel_shot(column, row, 1, 9, dose=60),
        pixel_shot(column, row, 17, 9, dose=0),
        pixel_shot(column, row, 1, 9, dose=61),
    )
    case.beat(
        pixel_shot(column, row, 1, 11, dose=60),
        pm.shot(x0 + 9 * 1024 + 5, y0 + 11 * 1024 + 5, 1, 1, 63),
        pixel_shot(column, row, 1, 11, dose=62),
        pm.shot(x0 + 25 * 1024 + 1000, y0 + 11 * 1024 + 1000, 24, 24, 63),
    )

    # dense random shots around word boundaries
    for _ in range(75):
        case.beat(*(random_shot(rng, column, row, (6, 0, 11, 4), size=(100, 1023), dose=(1, 12)) for _ in range(4)))
    for _ in range(40):
        case.beat(*(random_shot(rng, column, row, (14, 14, 19, 19), size=(1, 1023), dose=(0, 20)) for _ in range(4)))
    case.end_tile(column, row, lambda coverage: perturbed(coverage, rng, small=20, small_limit=40))

    # random shots over a whole tile, and bands of rows
    case.add_all(random_shot(rng, 3, 1) for _ in range(600))
    case.end_tile(3, 1, lambda coverage: perturbed(coverage, rng, small=0, large=12, large_range=(1, 3000)))
    for line in range(12):
        area = (0, 2 * line + 2, 32, 2 * line + 6)
        case.add_all(random_shot(rng, 4, 1, area, size=(200, 1023), dose=(5, 40)) for _ in range(40))
    case.end_tile(4, 1, exact)
    case.end_field()
    case.end()
    return case


def flags():
    case = Case("flags")
    rng = case.rng

    def inside(column, row, count, dose=(1, 63)):
        return [random_shot(rng, column, row, (0, 0, 31, 31), dose=dose) for _ in range(count)]

    # reserved records and crossings in every slot
    case.begin(threshold=3)
    column, row = 1, 2
    x0, y0 = origin(column, row)
    case.add_all(inside(column, row, 21))
    for slot in range(4):
        records = inside(column, row, 3)
        records.insert(slot, pm.reserved(rng.getrandbits(62)))
        case.beat(*records)
    for slot in range(4):
        records = inside(column, row, 3)
        records.insert(slot, pm.shot(x0 + 31 * 1024 + 500, y0 + (4 + slot) * 1024, 600, 300, 30))
        case.beat(*records)

    # edges: the first record of each pair ends on the tile edge, the second passes it
    case.beat(
        pm.shot(x0 + 31 * 1024 + 500, y0 + 1024, 524, 300, 30),
        pm.shot(x0 + 1024, y0 + 31 * 1024 + 200, 300, 824, 31),
        pm.shot(x0 + 1024, y0 + 31 * 1024 + 200, 300, 825, 32),
        pm.shot(x0 + 31 * 1024 + 2, y0 + 31 * 1024 + 2, 1023, 1023, 33),
    )
    case.beat(
        pm.shot(x0 + 31 * 1024 + 1000, y0 + 12 * 1024, 25, 100, 63),
        pm.shot(x0 + 20 * 1024, y0 + 31 * 1024 + 1000, 100, 25, 63),
        pm.shot(x0 + 31 * 1024, y0 + 31 * 1024, 1023, 1023, 63),
        pm.shot(x0 + 31 * 1024 + 1023, y0 + 31 * 1024 + 1023, 1, 1, 63),
    )

    # stray tile indices
    stray = [
        pm.shot(x0 + dx * pm.TILE_NM + 3000, y0 + dy * pm.TILE_NM + 3000, 500, 500, 50)
        for dx, dy in ((1, 0), (0, 1), (1, 1), (-1, 0))
    ]
    case.beat(stray[0], *inside(column, row, 2), stray[1])
    case.beat(*inside(column, row, 1), stray[2], stray[3], *inside(column, row, 1))
    case.add_all(inside(column, row, 10))
    case.end_tile(column, row, filler=rng.getrandbits(64))

    # a first shot that crosses row 31 still sets the index
    case.beat(pm.shot(x0 + pm.TILE_NM + 5 * 1024, y0 + 31 * 1024 + 500, 400, 900, 20), *inside(column + 1, row, 3))
    case.add_all(inside(column + 1, row, 20))
    case.add(pm.shot(x0 + 4 * 1024, y0 + 4 * 1024, 300, 300, 9))
    case.end_tile(column + 1, row)

    # tile ends that match no shot of their tile
    case.add_all(inside(4, 4, 30))
    case.end_tile(5, 4)
    case.add_all(inside(4, 4, 30))
    case.end_tile(4, 5)
    case.add_all(inside(6, 7, 9))
    case.end_tile(7, 6)
    case.add_all(inside(0, 0, 12))
    case.end_tile(0, 0)
    case.end_field(spare=3)
    case.end()

    # null records in every slot, and flags carried past a trailer
    case.begin(threshold=0)
    column, row = 3, 6
    x0, y0 = origin(column, row)
    case.beat(pm.null_record(pm.shot(x0 + 2 * pm.TILE_NM, y0, 500, 500, 40), keep_width=True), *inside(column, row, 3))
    for slot in range(4):
        records = inside(column, row, 3)
        records.insert(slot, case.filler())
        case.beat(*records)
    case.beat(case.filler(), case.filler(), case.filler(), case.filler())
    case.beat(
        pm.null_record(pm.shot(x0 + 300, y0 + 300, 1023, 1023, 63)),
        pm.null_record(pm.shot(x0 + 300, y0 + 300, 1023, 1023, 63), keep_width=True),
        pm.shot(x0 + 31 * 1024 + 1000, y0 + 1000, 500, 500, 0),
        pm.shot(x0 + 31 * 1024 + 200, y0 + 900, 300, 300, 0),
    )
    case.add_all(inside(column, row, 40, dose=(0, 63)))
    case.end_tile(column, row, exact)
    case.add_all(inside(column, row, 6))
    case.add(pm.reserved(rng.getrandbits(62)))
    case.add(pm.reserved(0))
    case.end_field()
    case.add_all(inside(column, row, 7))
    case.end_tile(column, row, exact)
    case.end_field()
    case.end()

    # flag count held at 255, then one short of it
    case.begin(threshold=8)
    column, row = 2, 3
    x0, y0 = origin(column, row)
    case.add_all(inside(column, row, 5))
    for number in range(300):
        if number % 3 == 0:
            case.add(pm.reserved(rng.getrandbits(62)))
        elif number % 3 == 1:
            x = x0 + 31 * 1024 + rng.randint(30, 1000)
            case.add(pm.shot(x, y0 + rng.randint(0, 30 * 1024), 1023, rng.randint(1, 1023), rng.randint(0, 63)))
        else:
            case.add(pm.shot(x0 + pm.TILE_NM * rng.choice((-1, 1)) + 5000, y0 + 5000, 700, 700, 21))
    case.add_all(inside(column, row, 5))
    case.end_tile(column, row)
    case.add_all(pm.reserved(rng.getrandbits(62)) for _ in range(254))
    case.add_all(inside(column, row, 5))
    case.end_tile(column, row)
    case.end_field()
    case.end()

    # enough reserved records to carry FLAG_COUNT past bit 11
    case.begin()
    case.add_all(inside(column, row, 7))
    case.add_all(pm.reserved(rng.getrandbits(62)) for _ in range(2048))
    case.add_all(inside(column, row, 7))
    case.end_tile(column, row)
    case.end_field()
    case.end()
    return case


def checksum():
    case = Case("checksum")
    rng = case.rng

    def shots(column, row, count):
        return [random_shot(rng, column, row, (0, 0, 31, 31)) for _ in range(count)]

    # one fault per field
    case.begin(threshold=100)
    faults = (None, "missing", "duplicated", "altered", "count", "sum")
    for number, fault in enumerate(faults):
        column, row = number, 7 - number
        records = shots(column, row, 36 + 5 * number)
        sum_delta = 0
        count_delta = 0
        if fault == "missing":
            lost = records.pop(rng.randrange(len(records)))
            sum_delta = pm.record_crc(lost)
            count_delta = 1
        elif fault == "duplicated":
            twin = rng.randrange(len(records) - 5)
            records.insert(twin + rng.randint(1, 5), records[twin])
            sum_delta = -pm.record_crc(records[twin])
            count_delta = -1
        elif fault == "altered":
            place = rng.randrange(len(records))
            original = records[place]
            records[place] = original ^ 1 << rng.randrange(56, 62)
            sum_delta = pm.record_crc(original) - pm.record_crc(records[place])
        elif fault == "count":
            count_delta = 1 << 27
        elif fault == "sum":
            sum_delta = 1 << 31
        half = len(records) // 2
        case.add_all(records[:half])
        case.add(pm.reserved(rng.getrandbits(62)))
        case.add(case.filler())
        case.add_all(records[half:])
        case.end_tile(column, row)
        case.end_field(sum_delta, count_delta, spare=number & 3)
    case.end()

    # empty fields, and a field that spans several tiles
    case.begin()
    case.beat(pm.trailer(0, 0), pm.trailer(0, 1), pm.trailer(1, 0))
    for _ in range(3):
        case.add_all(shots(5, 5, 25))
        case.add(pm.shot(*origin(6, 5), 500, 500, 12))
        case.end_tile(5, 5)
    case.add_all(shots(5, 5, 3))
    case.end_field()
    case.end_tile(5, 5)
    case.end_field()
    case.end()

    # a sum that wraps several times
    case.begin()
    case.add_all(shots(2, 2, 200))
    case.end_tile(2, 2)
    case.end_field()
    case.end()
    return case


def compare():
    case = Case("compare")
    rng = case.rng
    column, row = 4, 2

    def spread(count):
        return [random_shot(rng, column, row, (0, 0, 31, 31), dose=(1, 40)) for _ in range(count)]

    # differences equal to the threshold and one above
    case.begin(threshold=100)
    case.add_all(spread(120))
    changes = {}
    for number, pixel in enumerate(rng.sample(range(pm.PIXEL_COUNT), 40)):
        py, px = divmod(pixel, pm.TILE_PIXELS)
        changes[(px, py)] = (100 if number < 20 else 101) * (1 if number % 2 else -1)
    case.end_tile(column, row, offsets(changes))
    case.add_all(spread(80))
    case.end_tile(column, row, offsets({(px, 31 - px): 100 for px in range(32)}))
    case.end()

    # saturation at 65,535, built from exact contributions
    case.begin(threshold=0)
    sixteen = 16 * 4024
    targets = {(5, 7): 65534 - sixteen, (6, 7): 65535 - sixteen, (7, 7): 65536 - sixteen, (8, 7): 3000, (9, 8): 1}
    for (px, py), extra in targets.items():
        width, height, dose = find_contribution(extra)
        last = full_pixel(column, row, px, py, width, height, dose)
        assert pm.contributions(last) == [(px, py, extra)]
        case.add_all([full_pixel(column, row, px, py)] * 16 + [last])
    case.add_all([full_pixel(column, row, 20, 20)] * 40)
    high = {pixel: pm.PIXEL_MAX for pixel in ((5, 7), (6, 7), (7, 7), (8, 7), (20, 20))}
    case.end_tile(column, row, overwrite(high))
    case.add_all([full_pixel(column, row, 11, 13)] * 17)
    case.end_tile(column, row, overwrite({(11, 13): 0, (12, 13): pm.PIXEL_MAX}))
    case.end()

    # ties of the worst difference go to the first pixel in read order
    ties = (
        ((2, 1), (9, 0)),
        ((0, 1), (7, 0)),
        ((5, 0), (3, 0), (30, 0)),
        ((0, 2), (31, 1)),
        ((31, 31), (30, 31), (31, 30)),
        ((16, 20), (23, 21), (24, 20)),
    )
    case.begin(threshold=7)
    for number, pixels in enumerate(ties):
        case.add_all(spread(30))
        worst = 60 + 7 * number
        changes = {pixel: worst for pixel in pixels}
        for pixel in rng.sample(range(pm.PIXEL_COUNT), 30):
            py, px = divmod(pixel, pm.TILE_PIXELS)
            changes.setdefault((px, py), rng.randint(-worst + 1, worst - 1))
        case.end_tile(column, row, offsets(changes))
    case.add_all(spread(10))
    case.end_tile(column, row, offsets({(px, py): 9 for px in range(32) for py in range(32)}))
    case.end()

    # empty tiles against the largest thresholds
    case.begin(threshold=65534)
    case.end_tile(column, row, lambda coverage: random_tile(rng))
    case.end_tile(column, row, lambda coverage: overwrite({(17, 29): 65535, (3, 3): 65535})(random_tile(rng, 0, 60000)))
    case.end()
    case.begin(threshold=65535)
    case.end_tile(column, row, lambda coverage: overwrite({(1, 1): 65535})(random_tile(rng, 0, 1000)))
    case.add_all(spread(50))
    case.end_tile(column, row, lambda coverage: perturbed(coverage, rng, small=0, large=300, large_range=(1, 65535)))
    case.end()

    # a threshold written during a compare pass applies from the next pass
    case.begin(threshold=40)
    case.add_all(spread(90))
    case.end_tile(column, row, lambda coverage: perturbed(coverage, rng, small=200, small_limit=80))
    case.end()
    case.begin(threshold=10, during_pass=True)
    case.add_all(spread(90))
    case.end_tile(column, row, lambda coverage: perturbed(coverage, rng, small=200, small_limit=80))
    case.end_field()
    case.end()

    # large differences whose winner leads the runner-up only through one high bit, at every level of the
    # maximum tree and with either pixel of a pair winning
    case.begin(threshold=1 << 12)
    bits = (13, 14, 15, 12)
    contests = []
    for slot in range(8):
        for later in (1, 0):
            contests.append((0, 2 * slot, 2 * slot + 1, later, bits[(slot + 2 * later) % 4]))
    for quad in range(4):
        contests.append((1, 4 * quad + rng.randrange(2), 4 * quad + 2 + rng.randrange(2), quad % 2, bits[quad]))
    for half in range(2):
        contests.append((2, 8 * half + rng.randrange(4), 8 * half + 4 + rng.randrange(4), half, bits[half + 1]))
    contests.append((3, rng.randrange(8), 8 + rng.randrange(8), 1, 15))
    contests.append((3, rng.randrange(8), 8 + rng.randrange(8), 0, 13))
    contests.append((4, rng.randrange(16), rng.randrange(16), 1, 14))
    contests.append((4, rng.randrange(16), rng.randrange(16), 0, 12))
    for level, first, second, later, bit in contests:
        case.add_all(spread(20))
        words = sorted(rng.sample(range(64), 2)) if level == 4 else [rng.randrange(64)] * 2
        winner = read_pixel(words[1], second) if later else read_pixel(words[0], first)
        runner_up = read_pixel(words[0], first) if later else read_pixel(words[1], second)
        lead = (1 << bit) + rng.randint(1, 200)
        trail = (1 << bit) - rng.randint(1, 200)
        changes = {winner: lead, runner_up: -trail}
        for pixel in rng.sample(range(pm.PIXEL_COUNT), 40):
            py, px = divmod(pixel, pm.TILE_PIXELS)
            changes.setdefault((px, py), rng.randint(-trail + 1, trail - 1))
        case.end_tile(column, row, offsets(changes))
    case.end_field()
    case.end()
    return case


def backpressure():
    case = Case("backpressure")
    rng = case.rng

    def shots(column, row, count):
        return [random_shot(rng, column, row, (0, 0, 31, 31)) for _ in range(count)]

    def reference(coverage):
        return perturbed(coverage, rng, small=6, small_limit=4, large=rng.choice((0, 2)))

    case.begin(threshold=2)
    for field in range(4):
        for tile in range(3 + field % 2):
            column, row = (field + tile) % 8, (3 * field + tile) % 8
            case.add_all(shots(column, row, rng.choice((0, 1, 7, 20, 45))))
            case.end_tile(column, row, reference)
        case.end_field(count_delta=field % 2)
    for number in range(4):
        column, row = 7, number
        case.beat(*shots(column, row, 2))
        case.add(case.filler())
        case.end_tile(column, row, reference)
        case.end_field()
        case.flush()
    for number in range(3):
        case.flush()
        case.end_tile(number, 6, reference)
        case.end_field(sum_delta=number)
        case.add_all(shots(number + 1, 6, 2))
    case.end_tile(3, 6, reference)
    case.end_field()
    case.end()
    return case


def sequencing():
    case = Case("sequencing")
    rng = case.rng

    def shots(column, row, count):
        return [random_shot(rng, column, row, (0, 0, 31, 31), dose=(1, 40)) for _ in range(count)]

    def reference(coverage):
        return perturbed(coverage, rng, small=8, small_limit=3, large=rng.choice((0, 1)))

    case.begin(threshold=2)

    # a long tile, then an empty tile whose end shares the beat
    case.add_all(shots(0, 0, 1201))
    case.flush()
    case.add_all(shots(0, 0, 1))
    case.end_tile(0, 0, reference)
    case.end_tile(1, 0, reference)
    case.add_all(shots(2, 0, 61))
    case.end_tile(2, 0, reference)

    # a one-shot tile, then a tile end with its trailer in one beat
    case.flush()
    case.add_all(shots(3, 0, 1))
    case.end_tile(3, 0, reference)
    case.add_all(shots(4, 0, 3))
    case.end_tile(4, 0, reference)
    case.end_field()
    case.flush()

    # three tile ends and a trailer in one beat, then an empty field
    case.end_tile(5, 0, reference)
    case.end_tile(5, 0, reference)
    case.end_tile(6, 0, reference)
    case.end_field()
    case.end_field()
    case.add_all(shots(7, 0, 1))
    case.end_tile(7, 0, reference)
    case.end_field()

    # shots between the last tile end and the trailer belong to the next tile
    case.add_all(shots(1, 1, 10))
    case.end_field()
    case.add_all(shots(1, 1, 10))
    case.end_tile(1, 1, reference)

    # a second long tile followed by empty and one-shot tiles
    case.add_all(shots(2, 1, 900))
    case.end_tile(2, 1, reference)
    case.end_tile(3, 1, reference)
    case.end_tile(3, 1, reference)
    case.add_all(shots(4, 1, 1))
    case.end_tile(4, 1, reference)
    case.add_all(shots(5, 1, 150))
    case.end_tile(5, 1, reference)
    case.end_field()
    case.end()

    # short failing tiles and empty fields, to carry the tile and field counters past bit 5
    case.begin()
    for number in range(24):
        column, row = number % 8, 2 + number // 8
        case.add_all(shots(column, row, number % 3))
        pixel = (rng.randrange(32), rng.randrange(32))
        case.end_tile(column, row, offsets({pixel: rng.randint(3, 900)}))
        if number % 6 == 5:
            case.end_field()
    for _ in range(120):
        case.end_field()
    case.end()
    return case


def core_reset():
    case = Case("core_reset")
    rng = case.rng

    def shots(column, row, count):
        return [random_shot(rng, column, row, (0, 0, 31, 31), dose=(1, 50)) for _ in range(count)]

    def reference(coverage):
        return perturbed(coverage, rng, small=10, small_limit=5, large=rng.choice((0, 3)))

    # traffic cut by the reset: only the first tile has its reference complete
    case.begin(threshold=5)
    case.add_all(shots(0, 0, 300))
    case.end_tile(0, 0, reference)
    case.flush()
    first = len(case.references)
    aborted = shots(1, 0, 500)
    aborted[100:100] = [pm.reserved(rng.getrandbits(62)), pm.shot(*origin(3, 3), 700, 700, 40)]
    case.add_all(aborted, tracked=False)
    case.add_all([pm.tile_end(1, 0)] + shots(2, 0, 40), tracked=False)
    case.reference(random_tile(rng, 0, 3000), tracked=False)
    case.end(ref_end=first + 70)

    # restart at a field start after the reset
    case.begin(threshold=5, core_reset=True)
    for column in range(3):
        case.add_all(shots(column, 0, 150))
        case.end_tile(column, 0, reference)
    case.end_field()
    case.end()

    # after the reset in the idle stretch
    case.begin(threshold=3, core_reset=True)
    for column in range(2):
        case.add_all(shots(column, 4, 120))
        case.end_tile(column, 4, reference)
    case.end_field()
    case.end()
    return case


def apb():
    case = Case("apb")
    rng = case.rng

    def shots(column, row, count):
        return [random_shot(rng, column, row, (0, 0, 31, 31), dose=(1, 50)) for _ in range(count)]

    def reference(coverage):
        return perturbed(coverage, rng, small=10, small_limit=5)

    # a failing tile, a passing tile and a failing field
    case.begin(threshold=5)
    case.add_all(shots(1, 1, 30))
    case.add(pm.reserved(rng.getrandbits(62)))
    case.end_tile(1, 1, reference)
    case.add_all(shots(2, 1, 30))
    case.end_tile(2, 1, reference)
    case.end_field(count_delta=1)
    case.end()

    # a passing field
    case.begin()
    case.add_all(shots(3, 1, 30))
    case.end_tile(3, 1, reference)
    case.end_field()
    case.end()

    # traffic while enable is cleared and set again
    case.begin()
    for column in range(3):
        case.add_all(shots(column, 2, 200))
        case.end_tile(column, 2, reference)
    case.end_field()
    case.end()

    # after the short core reset, and after the long one
    for row in (3, 4):
        case.begin(threshold=5, core_reset=True)
        case.add_all(shots(0, row, 40))
        case.end_tile(0, row, lambda coverage: perturbed(coverage, rng, small=10, small_limit=5, large=2))
        case.end_field()
        case.end()

    # traffic across an APB reset, after a core reset
    case.begin(threshold=5, core_reset=True)
    for column in range(3):
        case.add_all(shots(column, 5, 300))
        case.end_tile(column, 5, reference)
    case.end_field()
    case.end()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="store_true", help="print beats, records and issue cycles of every run")
    arguments = parser.parse_args()
    pm.self_test()
    os.makedirs(CASES, exist_ok=True)
    for build in (workload, peak, conflicts, flags, checksum, compare, backpressure, sequencing, core_reset, apb):
        case = build()
        case.write()
        if arguments.report:
            case.report()


if __name__ == "__main__":
    main()

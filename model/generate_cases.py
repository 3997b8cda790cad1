#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spgemm_model as m


REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DIMENSIONS = (16, 16, 0x10000)


class Beat:
    def __init__(self, operand, last, keep, data):
        self.operand = operand
        self.last = last
        self.keep = keep
        self.data = data


def fiber_beats(operand, pairs):
    if not pairs:
        return [Beat(operand, 1, 0, 0)]
    beats = []
    for start in range(0, len(pairs), 8):
        data, keep = m.beat_data(pairs[start:start + 8])
        beats.append(Beat(operand, int(start + 8 >= len(pairs)), keep, data))
    return beats


def segments(lengths):
    return sum(-(-length // m.SEGMENT_PAIRS) for length in lengths)


class Load:
    def __init__(self, tile, a_fibers, b_fibers, k_dim=0x10000):
        self.tile = tile
        self.rows = len(a_fibers)
        self.cols = len(b_fibers)
        self.k_dim = k_dim
        self.fibers = [[fiber_beats(0, pairs) for pairs in a_fibers],
                       [fiber_beats(1, pairs) for pairs in b_fibers]]
        self.pairs = [a_fibers, b_fibers]
        self.extra = [[], []]
        self.cut_after = None
        self.fault = None
        self.merged = None

    def stream(self, operand):
        beats = [beat for fiber in self.fibers[operand] for beat in fiber]
        return beats + [beat for fiber in self.extra[operand] for beat in fiber]

    def beat_count(self):
        return len(self.stream(0)) + len(self.stream(1))


class Stray:
    def __init__(self, tile, beats):
        self.tile = tile
        self.beats = beats


class Case:
    def __init__(self, name, seed, width):
        self.name = name
        self.random = random.Random(seed)
        self.engine = m.Engine(width)
        self.records = []
        self.beats = 0
        self.writes = 0
        self.barriers = 0
        self.faults = []

    def add(self, record):
        self.records.append(record)
        return self.engine.apply(record)

    def write(self, address, value, idle=0):
        response = self.add(m.stim_write_record(address, value, idle))
        if response != m.OKAY:
            raise ValueError("%s: write of 0x%x to 0x%03x is refused" % (self.name, value, address))
        self.writes += 1

    def initial_dimensions(self):
        # the testbench does not reset the dimensions between cases
        for address, value in zip((m.TILE_ROWS, m.TILE_COLS, m.K_DIM), DEFAULT_DIMENSIONS):
            self.write(address, value)

    def dimensions(self, rows, cols, k_dim):
        for address, value in ((m.TILE_ROWS, rows), (m.TILE_COLS, cols), (m.K_DIM, k_dim)):
            if self.engine.registers[address] != value:
                self.write(address, value)

    def beat(self, tile, beat, first=0, idle=0):
        self.add(m.stim_beat_record(tile, first << 1 | beat.operand, beat.last, beat.keep, beat.data, idle))
        self.beats += 1

    def barrier(self, idle=0):
        # only where every opened load is complete, so that the packets
        # expected so far are one for each load opened so far
        if self.engine.has_open_load():
            raise ValueError("%s: barrier while a load is open" % self.name)
        self.add(m.stim_barrier_record(self.engine.packet_counts(), idle))
        self.barriers += 1

    def idle(self, profile):
        if profile is None:
            return 0
        draw = self.random.random()
        if draw < profile[0]:
            return 0
        if draw < profile[1]:
            return self.random.randint(1, 8)
        return self.random.randint(9, 255)

    def save(self, directory, expect_errors=None):
        engine = self.engine
        if engine.ambiguities:
            raise ValueError("%s: undefined behaviour in the stimulus:\n  %s"
                             % (self.name, "\n  ".join(engine.ambiguities[:10])))
        if engine.has_open_load():
            raise ValueError("%s: a load is left open" % self.name)
        if expect_errors is not None and engine.registers[m.ERROR] != expect_errors:
            raise ValueError("%s: ERROR is 0x%02x, 0x%02x intended"
                             % (self.name, engine.registers[m.ERROR], expect_errors))
        expected = engine.expected_beats()
        counts = engine.expected_counts()
        base = os.path.join(directory, self.name)
        m.write_hex_file(base + ".stim", self.records, m.STIM_DIGITS)
        m.write_hex_file(base + ".expect", expected, m.EXPECT_DIGITS)
        m.write_hex_file(base + ".counts", counts, m.COUNTS_DIGITS)

        # replay the written file through a fresh model
        replay = m.run_records(m.read_hex_file(base + ".stim"), engine.width)
        if replay.expected_beats() != m.read_hex_file(base + ".expect") \
                or replay.expected_counts() != m.read_hex_file(base + ".counts"):
            raise ValueError("%s: replay of the written files differs" % self.name)

        registers = engine.registers
        return (self.name, self.beats, self.writes, self.barriers, registers[m.LOADS],
                registers[m.PACKETS], registers[m.PRODUCTS], registers[m.DROPPED_BEATS],
                registers[m.ERROR], registers[m.RESULT_ERROR])


# data

def random_value(rng, low=100, high=154, zeros=0.0, specials=0.0):
    draw = rng.random()
    sign = rng.getrandbits(1)
    if draw < zeros:
        return sign << 15
    if draw < zeros + specials:
        kind = rng.randrange(4)
        if kind == 0:
            return m.bf16_from_parts(sign, 0xFF, 0)
        if kind == 1:
            return m.bf16_from_parts(sign, 0xFF, rng.randint(1, 0x7F))
        if kind == 2:
            return m.bf16_from_parts(sign, 0, rng.randint(1, 0x7F))
        return m.bf16_from_parts(sign, rng.choice((1, 2, 253, 254)), rng.getrandbits(7))
    return m.bf16_from_parts(sign, rng.randint(low, high), rng.getrandbits(7))


class Profile:
    def __init__(self, rng, k_space=None):
        self.k_space = k_space or rng.choice((64, 200, 1000, 4096, 0x10000))
        self.pool = sorted(rng.sample(range(self.k_space), min(self.k_space, rng.choice((24, 64, 160)))))
        self.pool_share = rng.choice((0.0, 0.5, 0.9, 1.0))
        choice = rng.randrange(4)
        if choice == 0:
            self.low, self.high = 120, 134
        elif choice == 1:
            self.low, self.high = 90, 164
        elif choice == 2:
            self.low, self.high = 127, 127
        else:
            self.low, self.high = 70, 184
        self.zeros = rng.choice((0.0, 0.0, 0.05))
        self.specials = 0.0

    def fiber(self, rng, length):
        length = min(length, self.k_space)
        coordinates = set()
        while len(coordinates) < length:
            if self.pool and rng.random() < self.pool_share and len(coordinates) < len(self.pool):
                coordinates.add(rng.choice(self.pool))
            else:
                coordinates.add(rng.randrange(self.k_space))
        return [(coordinate, random_value(rng, self.low, self.high, self.zeros, self.specials))
                for coordinate in sorted(coordinates)]


def random_lengths(rng, count, low, high, budget=m.SEGMENTS, empty=0.0):
    lengths = [0 if rng.random() < empty else rng.randint(low, high) for _ in range(count)]
    while segments(lengths) > budget:
        index = max(range(count), key=lambda k: lengths[k])
        lengths[index] = max(0, (-(-lengths[index] // 16) - 1) * 16 - rng.randint(0, 3))
    return lengths


def random_load(rng, tile, rows=16, cols=16, k_dim=0x10000, low=0, high=40, empty=0.1, profile=None):
    profile = profile or Profile(rng, min(k_dim, rng.choice((64, 200, 1000, 4096, 0x10000))))
    a = [profile.fiber(rng, length) for length in random_lengths(rng, rows, low, high, empty=empty)]
    b = [profile.fiber(rng, length) for length in random_lengths(rng, cols, low, high, empty=empty)]
    return Load(tile, a, b, k_dim)


# faults

def long_fibers(load, operand, least):
    return [index for index, pairs in enumerate(load.pairs[operand]) if len(pairs) >= least]


def fault_short(rng, load):
    # a beat of fewer than eight pairs that is not the fiber's last
    for operand in rng.sample((0, 1), 2):
        candidates = long_fibers(load, operand, 9)
        if candidates:
            index = rng.choice(candidates)
            pairs = load.pairs[operand][index]
            split = 8 * rng.randrange((len(pairs) - 1) // 8)
            end = split + rng.randint(0, 7)
            beats = fiber_beats(operand, pairs[:split]) if split else []
            short = fiber_beats(operand, pairs[split:end])[0] if end > split else Beat(operand, 0, 0, 0)
            for beat in beats + [short]:
                beat.last = 0
            load.fibers[operand][index] = beats + [short] + fiber_beats(operand, pairs[end:])
            return "short"
    return None


def fault_gap(rng, load):
    # an absent pair with a present one after it
    for operand in rng.sample((0, 1), 2):
        candidates = long_fibers(load, operand, 2)
        if candidates:
            index = rng.choice(candidates)
            beats = [beat for beat in load.fibers[operand][index] if beat.keep >> 4]
            beat = rng.choice(beats)
            present = max(k for k in range(8) if m.pair_keep(beat.keep, k))
            hole = rng.randrange(present)
            beat.keep &= ~(0xF << (4 * hole))
            return "gap"
    return None


def fault_keep(rng, load):
    # differing tkeep bits in one pair of a kept beat
    for operand in rng.sample((0, 1), 2):
        candidates = long_fibers(load, operand, 1)
        if candidates:
            index = rng.choice(candidates)
            beat = rng.choice(load.fibers[operand][index])
            present = max(k for k in range(8) if m.pair_keep(beat.keep, k))
            pair = rng.randint(0, min(7, present + 1))
            beat.keep = (beat.keep & ~(0xF << (4 * pair))) | (rng.choice((0x1, 0x3, 0x7, 0xE, 0x8)) << (4 * pair))
            return "keep"
    return None


def rewrite_pair(load, operand, index, position, coordinate):
    pairs = list(load.pairs[operand][index])
    pairs[position] = (coordinate, pairs[position][1])
    load.fibers[operand][index] = fiber_beats(operand, pairs)


def fault_order(rng, load):
    # a coordinate that does not rise
    for operand in rng.sample((0, 1), 2):
        candidates = long_fibers(load, operand, 2)
        if candidates:
            index = rng.choice(candidates)
            pairs = load.pairs[operand][index]
            position = rng.randint(1, len(pairs) - 1)
            rewrite_pair(load, operand, index, position, rng.randint(0, pairs[position - 1][0]))
            return "order"
    return None


def fault_k_dim(rng, load):
    # coordinates at or above K_DIM
    coordinates = sorted(coordinate for fibers in load.pairs for pairs in fibers for coordinate, _ in pairs)
    if len(coordinates) < 4:
        return None
    load.k_dim = max(1, coordinates[rng.randint(len(coordinates) // 2, len(coordinates) - 1)])
    return "k_dim"


def fault_capacity(rng, load, profile):
    # one operand's fibers need more than 64 segments
    operand = rng.randrange(2)
    count = len(load.pairs[operand])
    over = rng.randint(65, 70)
    if count * 5 < over:
        return None
    lengths = [min(80, profile.k_space)] * count
    while segments(lengths) > over:
        index = rng.randrange(count)
        lengths[index] = max(1, lengths[index] - 16)
    if segments(lengths) <= m.SEGMENTS:
        return None
    fibers = [profile.fiber(rng, length) for length in lengths]
    load.pairs[operand] = fibers
    load.fibers[operand] = [fiber_beats(operand, pairs) for pairs in fibers]
    return "capacity"


def fault_cut(rng, load):
    total = load.beat_count()
    if total < 3:
        return None
    load.cut_after = rng.randint(1, total - 1)
    return "cut"


def fault_extra(rng, load, profile):
    # fibers beyond the load's dimensions
    for operand in rng.sample((0, 1), 2):
        extra = rng.randint(1, 2)
        load.extra[operand] = [fiber_beats(operand, profile.fiber(rng, rng.randint(0, 20))) for _ in range(extra)]
    return "extra"


def inject(rng, load, profile, kind):
    if kind == "short":
        return fault_short(rng, load)
    if kind == "gap":
        return fault_gap(rng, load)
    if kind == "keep":
        return fault_keep(rng, load)
    if kind == "order":
        return fault_order(rng, load)
    if kind == "k_dim":
        return fault_k_dim(rng, load)
    if kind == "capacity":
        return fault_capacity(rng, load, profile)
    if kind == "cut":
        return fault_cut(rng, load)
    if kind == "extra":
        return fault_extra(rng, load, profile)
    raise ValueError(kind)


def stray_beats(rng, profile, count):
    beats = []
    while len(beats) < count:
        operand = rng.randrange(2)
        beats += fiber_beats(operand, profile.fiber(rng, rng.randint(0, 20)))
    # a leftover run may start inside a fiber
    return beats[rng.randrange(len(beats) - count + 1):][:count]


def fill_absent(rng, beats):
    # absent pairs carry data that must be ignored
    for beat in beats:
        for k in range(8):
            if m.pair_keep(beat.keep, k) == 0:
                beat.data |= rng.getrandbits(32) << (32 * k)


# scheduling

def merge(rng, a, b, bias=0.5):
    merged = []
    i = 0
    j = 0
    while i < len(a) or j < len(b):
        remaining_a = len(a) - i
        remaining_b = len(b) - j
        take_a = remaining_a and (not remaining_b
                                  or rng.random() < bias * remaining_a / (bias * remaining_a + (1 - bias) * remaining_b))
        if take_a:
            merged.append(a[i])
            i += 1
        else:
            merged.append(b[j])
            j += 1
    return merged


def schedule(case, items, active_limit=4, idle=None, barrier=0.0):
    rng = case.random
    pending = list(items)
    active = {}
    draining = False
    while pending or active:
        # a cut load stays open until its tile's next first beat, so it
        # cancels the barrier
        if draining and not active:
            if not case.engine.has_open_load():
                case.barrier()
            draining = False
        choices = list(active)
        can_open = pending and pending[0].tile not in active and len(active) < active_limit and not draining
        if can_open:
            choices.append(None)
        choice = rng.choice(choices)

        if choice is None:
            item = pending.pop(0)
            if isinstance(item, Stray):
                if case.engine.open_loads[item.tile] is not None:
                    raise ValueError("%s: stray beats for tile %d meet an open load" % (case.name, item.tile))
                active[item.tile] = [item.beats, 0, False]
            else:
                if barrier and rng.random() < barrier:
                    draining = True
                case.dimensions(item.rows, item.cols, item.k_dim)
                beats = item.merged or merge(rng, item.stream(0), item.stream(1), rng.choice((0.5, 0.3, 0.7)))
                if item.cut_after is not None:
                    beats = beats[:item.cut_after]
                active[item.tile] = [beats, 0, True]
            choice = item.tile

        beats, position, first = active[choice]
        case.beat(choice, beats[position], int(first and position == 0), case.idle(idle))
        active[choice][1] += 1
        if active[choice][1] == len(beats):
            del active[choice]


# cases

def case_basic(width):
    case = Case("basic", 101, width)
    rng = case.random
    case.initial_dimensions()
    plans = [(16, 16, 0x10000)] * 9 + [(9, 13, 4096)] * 4 + [(16, 5, 300)] * 3 + [(3, 16, 0x10000)] * 2 \
        + [(16, 16, 0x10000)] * 4
    third = rng.sample(range(m.TILES), 6)
    order = rng.sample(range(m.TILES), m.TILES) + rng.sample(range(m.TILES), m.TILES) + third
    loads = []
    for number, tile in enumerate(order):
        rows, cols, k_dim = plans[number % len(plans)]
        style = rng.randrange(4)
        if style == 0:
            low, high, empty = 0, 12, 0.2
        elif style == 1:
            low, high, empty = 8, 48, 0.1
        elif style == 2:
            low, high, empty = 20, 100, 0.05
        else:
            low, high, empty = 16, 64, 0.1
        loads.append(random_load(rng, tile, rows, cols, k_dim, low, high, empty))
    schedule(case, loads, active_limit=4)
    return case, 0


def case_workload(width):
    case = Case("workload", 102, width)
    rng = case.random
    case.initial_dimensions()

    def workload_load(tile):
        coordinates = sorted(rng.sample(range(0x10000), 64))
        fibers = [[[(c, random_value(rng, 112, 142)) for c in coordinates] for _ in range(16)] for _ in range(2)]
        return Load(tile, fibers[0], fibers[1])

    def rotate(loads_per_tile):
        streams = []
        for operand in (0, 1):
            for tile in range(m.TILES):
                beats = []
                for load in loads_per_tile[tile]:
                    stream = load.stream(operand)
                    beats += [(beat, int(index == 0 and operand == 0)) for index, beat in enumerate(stream)]
                streams.append((tile, beats))
        for position in range(len(streams[0][1])):
            for tile, beats in streams:
                beat, first = beats[position]
                case.beat(tile, beat, first)

    rotate([[workload_load(tile), workload_load(tile)] for tile in range(m.TILES)])
    rotate([[workload_load(tile)] for tile in range(m.TILES)])
    return case, 0


def arith_scenarios():
    one = 0x3F80
    tiny_plus = (0x3FC0, 0x0080)
    tiny_minus = (0xBFE0, 0x0080)
    zero = (0x0000, one)
    scenarios = [
        # product overflow and underflow
        [(0x7F00, 0x4080)],
        [(0xFF00, 0x4080)],
        [(0x7F7F, 0x3FFF)],
        [(0x7F00, 0x3FFF)],
        [(0x1C80, 0x1C80)],
        [(0x1C80, 0x1C80), (one, one)],
        [(0x9C80, 0x1C80), (0xBF80, one)],
        [(0x2000, 0x2000)],
        [(0x1F80, 0x2000)],
        [(0x1FC0, 0x2040)],
        [(0x7F00, 0x4080), (0xFF7F, 0x3F80)],
        # flushed operands
        [(0x0040, one), (one, 0x4000)],
        [(0x8001, 0x7F80)],
        [(0x007F, 0x7F7F), (0x3F00, 0x3F00)],
        [(0x80FF, one), (0x0080, one)],
        # NaN and infinity
        [(0x7FC1, one)],
        [(0xFFFF, 0x0000)],
        [(one, one), (0x7F81, one), (one, one)],
        [(0x7F80, 0x0000)],
        [(0x0000, 0xFF80)],
        [(0x8000, 0x7F80), (one, one)],
        [(0x7F80, one), (0xFF80, one)],
        [(0x7F80, one), (0x4000, 0x4000)],
        [(0xFF80, one)] + [zero] * 3 + [(0x7F80, one)],
        [(0x7F80, one)] + [zero] * 15 + [(0xFF80, one)],
        [(0x7F80, one)] + [zero] * 7 + [(0xFF80, one)],
        [(0x7F40, one), (0x7F40, one)],
        [(0xFF40, one), (0xFF40, one), (0x7F40, one), (0x7F40, one)],
        [(0x7F40, one)] + [zero] * 3 + [(0x7F40, one)],
        [(0x7F40, one)] + [zero] * 3 + [(0x7F40, one)] + [zero] * 3 + [(0xFF40, one)],
        [(0x7F7F, 0x4000), (0xFF7F, 0x4000)],
        # cancellation
        [(one, one), (0xBF80, one)],
        [(0xBF80, one), (one, one)],
        [(0xC000, 0x4000), zero, zero, zero, (0x4000, 0x4000)],
        [(0x4B80, one), (one, one), (0xCB80, one), zero],
        [(0x4E80, one), zero, zero, zero, (0xCE80, one), zero, zero, zero, (one, one), zero, zero, zero,
         (0x3080, one)],
        # flushed sums and their sign
        [tiny_plus, tiny_minus],
        [(0xBFC0, 0x0080), (0x3FE0, 0x0080)],
        [tiny_plus] + [zero] * 3 + [tiny_minus] + [zero] * 3 + [tiny_plus] + [zero] * 3 + [tiny_minus],
        [(0xBFC0, 0x0080)] + [zero] * 3 + [(0x3FE0, 0x0080)] + [zero] * 3 + [(0xBFC0, 0x0080)] + [zero] * 3
        + [(0x3FE0, 0x0080)],
        [tiny_plus] + [zero] * 3 + [tiny_minus] + [zero] * 3 + [(one, one)],
        [(0x0100, one), (0x8080, one)],
        # ties to even and rounding
        [(one, one), (0x3380, one)],
        [(0xBF80, one), (0xB380, one)],
        [(one, one), (0x3400, one), (0x3380, one), zero],
        [(0xBF80, one), (0xB400, one), (0xB380, one), zero],
        [(one, one), (0x3440, one)],
        [(one, one), (0x3381, one)],
        [(0x4B80, one), (one, one), (one, one), (one, one)],
        [(0x4B80, one), (one, one), (one, one), (one, one), (one, one)],
        [(0x4B80, one), (one, one), (one, one), (one, one)] + [zero] * 12 + [(0x4B80, one)],
        [(0x4B80, one), zero, zero, zero, (one, one), zero, zero, zero, (one, one)],
        [(0x3FFF, 0x3FFF), (0x3FFF, 0x3FFF), (0x3FFF, 0x3FFF)],
        # the largest normal, then half an ulp more rounds to infinity
        [(0x7F7F, one), (0x7B7F, one), (0x777F, one), zero, (0x7380, 0x3F00)],
        [(0x7F7F, one), (0x7B7F, one), (0x777F, one), zero, (0x7300, 0x3F00)],
        [(0x7F7F, one), (0x7B80, one)],
        [(0x7F7F, one), (0x7B00, one)],
        # large exponent gaps
        [(0x7100, one), (one, one)],
        [(one, one), (0x0D80, one)],
        [(0x7100, one), (one, one), (0xF100, one), zero],
        [(one, one), (0x3300, one)],
        [(one, one), (0xB300, one)],
        [(0x7F00, 0x7F00), (0x0080, 0x0080)],
        [(0x5F00, one), (0x2000, 0x2000), (0xDF00, one)],
    ]
    return scenarios


def case_arith(width):
    case = Case("arith", 103, width)
    rng = case.random
    case.initial_dimensions()

    def random_matches(count):
        scale = rng.choice(((120, 134), (100, 154), (60, 194)))
        return [(random_value(rng, *scale), random_value(rng, *scale)) for _ in range(count)]

    directed = arith_scenarios()
    counts = [1, 2, 3, 4, 5, 8, 9]
    loads = []
    for tile in (0, 1, 2, 0, 1):
        cells = []
        while directed and len(cells) < 32:
            cells.append((directed.pop(0), True))
        while len(cells) < 256:
            draw = rng.random()
            if draw < 0.5:
                cells.append((random_matches(rng.choice(counts)), False))
            elif draw < 0.55:
                cells.append((random_matches(rng.choice((16, 17, 20))), False))
            else:
                cells.append(([], False))
        rng.shuffle(cells)

        # cell (i, j) owns coordinates j * 4096 + i * 256 + k, and unmatched
        # coordinates sit between its matches
        while True:
            a = [[] for _ in range(16)]
            b = [[] for _ in range(16)]
            for j in range(16):
                for i in range(16):
                    base = j * 4096 + i * 256
                    for t, (value_a, value_b) in enumerate(cells[i * 16 + j][0]):
                        if rng.random() < 0.15:
                            a[i].append((base + 4 * t, random_value(rng)))
                        if rng.random() < 0.15:
                            b[j].append((base + 4 * t + 1, random_value(rng)))
                        a[i].append((base + 4 * t + 2, value_a))
                        b[j].append((base + 4 * t + 2, value_b))
            if segments([len(f) for f in a]) <= m.SEGMENTS and segments([len(f) for f in b]) <= m.SEGMENTS:
                break
            index = max((k for k in range(256) if not cells[k][1]), key=lambda k: len(cells[k][0]))
            cells[index] = (random_matches(rng.randint(0, 2)), False)
        loads.append(Load(tile, a, b))
    schedule(case, loads, active_limit=3)
    return case, 0


def case_errors(width):
    case = Case("errors", 104, width)
    rng = case.random
    case.initial_dimensions()
    items = []

    def clean(tile, rows=16, cols=16):
        return random_load(rng, tile, rows, cols, low=0, high=30, profile=Profile(rng, 200))

    profile = Profile(rng, 200)
    profile.pool_share = 0.7

    # short beat inside a fiber: 12 pairs sent as 4 + 8
    load = random_load(rng, 0, low=4, high=24, empty=0.0, profile=profile)
    pairs = profile.fiber(rng, 12)
    load.pairs[0][3] = pairs
    head = fiber_beats(0, pairs[:4])
    head[0].last = 0
    load.fibers[0][3] = head + fiber_beats(0, pairs[4:])
    items += [load, clean(0)]

    # absent pairs with present ones after them, in a last and a middle beat
    load = random_load(rng, 1, low=4, high=24, empty=0.0, profile=profile)
    pairs = profile.fiber(rng, 6)
    load.pairs[1][2] = pairs
    load.fibers[1][2] = fiber_beats(1, pairs)
    load.fibers[1][2][0].keep &= ~(0xF << 12)
    pairs = profile.fiber(rng, 20)
    load.pairs[0][9] = pairs
    load.fibers[0][9] = fiber_beats(0, pairs)
    load.fibers[0][9][1].keep &= ~(0xF << 24)
    items += [load, clean(1)]

    # coordinates that do not rise
    load = random_load(rng, 2, low=4, high=24, empty=0.0, profile=profile)
    pairs = load.pairs[0][5]
    rewrite_pair(load, 0, 5, len(pairs) // 2, pairs[len(pairs) // 2 - 1][0])
    pairs = load.pairs[1][2]
    rewrite_pair(load, 1, 2, len(pairs) - 1, pairs[0][0])
    items += [load, clean(2)]

    # coordinates at or above K_DIM
    load = random_load(rng, 3, low=4, high=24, empty=0.0, profile=Profile(rng, 1200))
    load.k_dim = 1000
    items += [load, clean(3)]

    # sixteen 64-pair fibers and 5 pairs over
    lengths = [64] * 15 + [69]
    load = Load(4, [profile.fiber(rng, length) for length in lengths],
                [profile.fiber(rng, rng.randint(0, 30)) for _ in range(16)])
    items += [load, clean(4)]

    # differing tkeep bits: alone in a last beat, and in a middle beat
    load = random_load(rng, 5, low=4, high=24, empty=0.0, profile=profile)
    pairs = profile.fiber(rng, 3)
    load.pairs[0][0] = pairs
    load.fibers[0][0] = fiber_beats(0, pairs)
    load.fibers[0][0][0].keep |= 0x7 << 12
    pairs = profile.fiber(rng, 17)
    load.pairs[1][7] = pairs
    load.fibers[1][7] = fiber_beats(1, pairs)
    load.fibers[1][7][1].keep &= ~(0xE << 20)
    items += [load, clean(5)]

    # beats without an open load, and fibers beyond the dimensions
    items.append(Stray(6, stray_beats(rng, profile, 7)))
    load = random_load(rng, 6, rows=4, cols=6, low=4, high=24, empty=0.0, profile=profile)
    load.extra[0] = [fiber_beats(0, profile.fiber(rng, 10)), fiber_beats(0, [])]
    b_stream = load.stream(1)
    load.merged = merge(rng, load.stream(0), b_stream[:len(b_stream) // 2]) + b_stream[len(b_stream) // 2:]
    items.append(load)
    items.append(Stray(6, stray_beats(rng, profile, 3)))
    items.append(clean(6))

    # a new first beat while a load is open
    load = random_load(rng, 7, low=4, high=24, empty=0.0, profile=profile)
    load.cut_after = load.beat_count() // 2 + 1
    items += [load, clean(7)]

    schedule(case, items[:-2], active_limit=2)
    case.barrier()
    schedule(case, items[-2:], active_limit=1)
    return case, m.FRAMING | m.KEEP | m.SHORT | m.ORDER | m.CAPACITY | m.CUT


def random_case(name, seed, width, loads_count):
    case = Case(name, seed, width)
    rng = case.random
    case.initial_dimensions()
    dimensions = DEFAULT_DIMENSIONS
    items = []
    last_cut = [False] * m.TILES
    kinds = ["short", "gap", "keep", "order", "k_dim", "capacity", "cut", "extra"]
    faults = []
    for _ in range(loads_count):
        tile = rng.randrange(m.TILES)
        if rng.random() < 0.12:
            dimensions = rng.choice((DEFAULT_DIMENSIONS, (rng.randint(1, 16), rng.randint(1, 16),
                                                           rng.choice((0x10000, 5000, 700)))))
        rows, cols, k_dim = dimensions
        if not last_cut[tile] and rng.random() < 0.08:
            items.append(Stray(tile, stray_beats(rng, Profile(rng), rng.randint(1, 6))))
        profile = Profile(rng, min(k_dim, rng.choice((64, 200, 1000, 4096, 0x10000))))
        profile.pool_share = rng.choice((0.7, 0.9, 1.0))
        profile.specials = rng.choice((0.0, 0.0, 0.0, 0.01))
        high = rng.choice((8, 24, 48, 90))
        load = random_load(rng, tile, rows, cols, k_dim, 0, high, rng.choice((0.0, 0.1, 0.3)), profile)
        if rng.random() < 0.25:
            if not faults:
                faults = rng.sample(kinds, len(kinds))
            for attempt in range(len(faults)):
                load.fault = inject(rng, load, profile, faults[attempt])
                if load.fault:
                    faults.pop(attempt)
                    break
        if rng.random() < 0.5:
            fill_absent(rng, load.stream(0) + load.stream(1))
        items.append(load)
        last_cut[tile] = load.cut_after is not None
    for tile in range(m.TILES):
        if last_cut[tile]:
            items.append(random_load(rng, tile, *dimensions, 0, 20))
    schedule(case, items, active_limit=rng.randint(3, 8), idle=(0.8, 0.995), barrier=0.08)
    case.faults = sorted(item.fault for item in items if isinstance(item, Load) and item.fault)
    return case, None


def case_random_1(width):
    return random_case("random_1", 105, width, 48)


def case_random_2(width):
    return random_case("random_2", 106, width, 48)


def case_leftover(width):
    # applied right after rst_n, so the dimensions are at their reset values
    case = Case("leftover", 107, width)
    rng = case.random
    profile = Profile(rng, 300)
    leftovers = []
    for tile in (2, 5):
        cut = random_load(rng, tile, low=4, high=30, profile=profile)
        beats = merge(rng, cut.stream(0), cut.stream(1))
        start = rng.randint(len(beats) // 3, len(beats) // 2)
        leftovers.append((tile, beats[start:]))
    fresh = random_load(rng, 7, low=4, high=30, profile=profile)
    fresh_beats = merge(rng, fresh.stream(0), fresh.stream(1))

    case.beat(7, fresh_beats[0], 1)
    queues = [(7, fresh_beats[1:])] + leftovers
    positions = [0, 0, 0]
    while any(positions[k] < len(queues[k][1]) for k in range(3)):
        k = rng.choice([k for k in range(3) if positions[k] < len(queues[k][1])])
        tile, beats = queues[k]
        case.beat(tile, beats[positions[k]], 0, case.idle((0.85, 1.0)))
        positions[k] += 1
    schedule(case, [random_load(rng, 2, low=0, high=30, profile=profile),
                    random_load(rng, 5, low=0, high=30, profile=profile)], active_limit=2)
    return case, m.FRAMING


def case_dims(width):
    case = Case("dims", 108, width)
    rng = case.random
    case.initial_dimensions()
    profile = Profile(rng, 150)
    profile.pool_share = 0.8
    first = random_load(rng, 7, low=2, high=20, empty=0.0, profile=profile)
    beats = merge(rng, first.stream(0), first.stream(1))
    case.beat(7, beats[0], 1)
    case.write(m.TILE_ROWS, 5)
    case.write(m.TILE_COLS, 3)

    # the rest of the first load meets a load to tile 0 with the new values
    other = random_load(rng, 0, rows=5, cols=3, low=2, high=20, empty=0.0, profile=profile)
    rest = [(7, beat, 0) for beat in beats[1:]]
    other_beats = merge(rng, other.stream(0), other.stream(1))
    opened = [(0, beat, int(index == 0)) for index, beat in enumerate(other_beats)]
    cut = rng.randint(len(rest) // 4, len(rest) // 2)
    for tile, beat, flag in rest[:cut] + merge(rng, rest[cut:], opened):
        case.beat(tile, beat, flag)
    second = random_load(rng, 7, rows=5, cols=3, low=2, high=20, empty=0.0, profile=profile)
    schedule(case, [second], active_limit=1)
    return case, 0


def case_backpressure(width):
    case = Case("backpressure", 109, width)
    rng = case.random
    case.initial_dimensions()
    loads = []
    for _ in range(3):
        for tile in rng.sample(range(m.TILES), m.TILES):
            loads.append(random_load(rng, tile, low=0, high=24, empty=0.1))
    schedule(case, loads, active_limit=8, idle=(0.95, 1.0))
    return case, 0


CASES = [case_basic, case_workload, case_arith, case_errors, case_random_1, case_random_2,
         case_leftover, case_dims, case_backpressure]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected results.")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--width", type=int, default=m.DEFAULT_WIDTH, choices=(3, 4))
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    print("%-13s %6s %6s %8s %6s %7s %9s %7s %5s %6s"
          % ("case", "beats", "writes", "barriers", "loads", "packets", "products", "dropped", "error", "marked"))
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case, errors = builder(arguments.width)
        summary = case.save(arguments.output, errors)
        print("%-13s %6d %6d %8d %6d %7d %9d %7d %5s %6s" % (summary[:8] + ("%02x" % summary[8], "%02x" % summary[9])))
        if case.faults:
            print("%-13s faults: %s" % ("", " ".join(case.faults)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

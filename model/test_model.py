import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spgemm_model as m


ONE = 0x3F800000
MINUS_ONE = 0xBF800000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def load_records(tile, a_fibers, b_fibers, order=None):
    # fibers as lists of beats, each beat a list of pairs; A beats first unless told
    streams = []
    for operand, fibers in ((0, a_fibers), (1, b_fibers)):
        for fiber in fibers:
            for index, pairs in enumerate(fiber):
                data, keep = m.beat_data(pairs)
                streams.append((operand, int(index == len(fiber) - 1), keep, data))
    if order is not None:
        streams = [streams[k] for k in order]
    records = []
    for index, (operand, last, keep, data) in enumerate(streams):
        first = int(index == 0)
        records.append(m.stim_beat_record(tile, first << 1 | operand, last, keep, data))
    return records


def one_by_one(engine):
    engine.write_register(m.TILE_ROWS, 1)
    engine.write_register(m.TILE_COLS, 1)


# products

def test_product_overflow_example():
    assert m.bf16_multiply(0x7F00, 0x4080) == 0x7F800000
    assert m.bf16_multiply(0xFF00, 0x4080) == 0xFF800000


def test_product_underflow_example():
    assert m.bf16_multiply(0x1C80, 0x1C80) == 0x00000000
    assert m.bf16_multiply(0x9C80, 0x1C80) == 0x80000000


def test_product_exact():
    assert m.bf16_multiply(0x3F80, 0x3F80) == ONE
    # 1.5 x 1.5 = 2.25
    assert m.bf16_multiply(0x3FC0, 0x3FC0) == 0x40100000
    # -3 x 0.5 = -1.5
    assert m.bf16_multiply(0xC040, 0x3F00) == 0xBFC00000
    # (255/128)^2 = 65025/16384, significand 0xFE01 over 2^15
    assert m.bf16_multiply(0x3FFF, 0x3FFF) == 0x407E0100


def test_product_range_edges():
    # 2^-63 x 2^-63 is the smallest normal
    assert m.bf16_multiply(0x2000, 0x2000) == MIN_NORMAL
    # 2^-64 x 2^-63 = 2^-127 is flushed
    assert m.bf16_multiply(0x1F80, 0x2000) == 0
    # 1.5 x 2^-64 x 1.5 x 2^-63 = 1.125 x 2^-126, kept by the normalising step
    assert m.bf16_multiply(0x1FC0, 0x2040) == 0x00900000
    # 2^127 x (1 + 127/128) stays below 2^128
    assert m.bf16_multiply(0x7F00, 0x3FFF) == 0x7F7F0000
    # (1 + 127/128) x 2^127 x (1 + 127/128) overflows
    assert m.bf16_multiply(0x7F7F, 0x3FFF) == 0x7F800000
    assert m.bf16_multiply(0x7F7F, 0xBFFF) == 0xFF800000


def test_product_subnormal_inputs():
    assert m.bf16_multiply(0x0001, 0x3F80) == 0
    assert m.bf16_multiply(0x8040, 0x3F80) == 0x80000000
    assert m.bf16_multiply(0x007F, 0xC000) == 0x80000000


def test_product_nan_and_infinity():
    assert m.bf16_multiply(0x7FC1, 0x3F80) == m.CANONICAL_NAN
    assert m.bf16_multiply(0xFF81, 0x0000) == m.CANONICAL_NAN
    assert m.bf16_multiply(0x7F80, 0x0000) == m.CANONICAL_NAN
    assert m.bf16_multiply(0x8000, 0xFF80) == m.CANONICAL_NAN
    # a subnormal operand is a zero, so infinity times it is NaN
    assert m.bf16_multiply(0x7F80, 0x0040) == m.CANONICAL_NAN
    assert m.bf16_multiply(0xFF80, 0x3F80) == 0xFF800000
    assert m.bf16_multiply(0x7F80, 0xBF80) == 0xFF800000
    assert m.bf16_multiply(0xFF80, 0xFF80) == 0x7F800000
    assert m.bf16_multiply(0x7F80, 0x0080) == 0x7F800000


# additions

def test_add_ties_to_even():
    # 1 + 2^-24 is halfway, down to the even 1.0
    assert m.fp32_add(ONE, 0x33800000) == ONE
    # (1 + 2^-23) + 2^-24 is halfway, up to the even 1 + 2^-22
    assert m.fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    # 1 + 3 x 2^-24 is halfway between 1 + 2^-23 and 1 + 2^-22
    assert m.fp32_add(ONE, 0x34400000) == 0x3F800002
    # 1 + 2^-24 + 2^-31 lies above the halfway point
    assert m.fp32_add(ONE, 0x33810000) == 0x3F800001
    assert m.fp32_add(MINUS_ONE, 0xB3800000) == MINUS_ONE
    # 2^24 + 1 = 16777217 rounds to 16777216
    assert m.fp32_add(0x4B800000, ONE) == 0x4B800000
    # 2^24 + 3 rounds up to 2^24 + 4
    assert m.fp32_add(0x4B800001, ONE) == 0x4B800002


def test_add_exponent_gaps():
    assert m.fp32_add(0x71800000, ONE) == 0x71800000
    assert m.fp32_add(ONE, 0x0D800000) == ONE
    # 1 + 2^-25 lies below the halfway point
    assert m.fp32_add(ONE, 0x33000000) == ONE
    # 1 - 2^-25 = 0x3F7FFFFF.8 is halfway, to even 1.0
    assert m.fp32_add(ONE, 0xB3000000) == ONE
    # 1 - 2^-24 is exact
    assert m.fp32_add(ONE, 0xB3800000) == 0x3F7FFFFF
    # -1.5 + 1.25 = -0.25
    assert m.fp32_add(0xBFC00000, 0x3FA00000) == 0xBE800000


def test_add_zeros():
    assert m.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert m.fp32_add(0x80000000, 0x00000000) == 0x00000000
    assert m.fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert m.fp32_add(0x80000000, 0x40490FDB) == 0x40490FDB
    assert m.fp32_add(0xC0490FDB, 0x00000000) == 0xC0490FDB
    assert m.fp32_add(ONE, MINUS_ONE) == 0
    assert m.fp32_add(MINUS_ONE, ONE) == 0
    # an fp32 subnormal operand is a zero
    assert m.fp32_add(0x80000001, 0x80000000) == 0x80000000
    assert m.fp32_add(0x00000001, ONE) == ONE


def test_add_nan_and_infinity():
    assert m.fp32_add(0x7F800000, 0xFF800000) == m.CANONICAL_NAN
    assert m.fp32_add(0xFF800000, 0x7F800000) == m.CANONICAL_NAN
    assert m.fp32_add(0x7F800000, 0x7F800000) == 0x7F800000
    assert m.fp32_add(0xFF800000, MAX_NORMAL) == 0xFF800000
    assert m.fp32_add(0x7FC00000, 0x7F800000) == m.CANONICAL_NAN
    assert m.fp32_add(0x7FA00001, ONE) == m.CANONICAL_NAN
    assert m.fp32_add(0, 0xFFFFFFFF) == m.CANONICAL_NAN


def test_add_overflow():
    # the largest normal plus half its ulp (2^103) ties up to 2^128
    assert m.fp32_add(MAX_NORMAL, 0x73000000) == 0x7F800000
    assert m.fp32_add(MAX_NORMAL, 0x72800000) == MAX_NORMAL
    assert m.fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == 0xFF800000
    assert m.fp32_add(0x7F000000, 0x7F000000) == 0x7F800000


def test_add_matches_host_rounding():
    # inside the normal range and with exponent gaps below 30 the host's
    # double sum is exact, and packing it to single precision rounds to even
    import random
    import struct
    rng = random.Random(7)
    for _ in range(20000):
        exponent_x = rng.randint(1, 254)
        exponent_y = min(254, max(1, exponent_x + rng.randint(-29, 29)))
        x = rng.getrandbits(1) << 31 | exponent_x << 23 | rng.getrandbits(23)
        y = rng.getrandbits(1) << 31 | exponent_y << 23 | rng.getrandbits(23)
        total = m.fp32_to_float(x) + m.fp32_to_float(y)
        if total == 0 or not 2.0 ** -125 < abs(total) < 2.0 ** 127:
            continue
        assert m.fp32_add(x, y) == struct.unpack(">I", struct.pack(">f", total))[0]


def test_add_flush():
    # 1.5 x 2^-126 - 2^-126 = 2^-127
    assert m.fp32_add(0x00C00000, 0x80800000) == 0x00000000
    assert m.fp32_add(0x80C00000, 0x00800000) == 0x00000000
    assert m.fp32_add(0x00800001, 0x80800000) == 0x00000000
    # 2^-125 - 2^-126 = 2^-126 stays
    assert m.fp32_add(0x01000000, 0x80800000) == MIN_NORMAL


# order of additions

def test_group_tree_width_4():
    # (2^24 + 1) + (1 + 1) = 2^24 + 2, where a running sum gives 2^24
    products = [0x4B800000, ONE, ONE, ONE]
    assert m.accumulate(products, 4) == 0x4B800001


def test_group_tree_width_3():
    # group 0 gives (2^24 + 1) + 1 = 2^24, group 1 gives 1, then 2^24 + 1 = 2^24
    products = [0x4B800000, ONE, ONE, ONE]
    assert m.accumulate(products, 3) == 0x4B800000


def test_partial_sum_rotation():
    # s0 = 2^24 + 2, s1 = 1, (s0 + s1) ties to 2^24 + 4
    products = [0x4B800000, ONE, ONE, ONE, ONE]
    result, partial = m.accumulate_with_partial_sums(products, 4)
    assert partial == [0x4B800001, ONE, 0, 0]
    assert result == 0x4B800002
    # group 4 returns to s0: 2^24 + 2 + 2^24 = 2^25 + 2 rounds to 2^25
    products = [0x4B800000, ONE, ONE, ONE] + [0] * 12 + [0x4B800000]
    result, partial = m.accumulate_with_partial_sums(products, 4)
    assert partial == [0x4C000000, 0, 0, 0]
    assert result == 0x4C000000


def test_reduction_order():
    # (s0 + s1) + (s2 + s3) with s0 = 2^30, s1 = -2^30, s2 = 1, s3 = 2^-30
    products = [0x4E800000, 0, 0, 0, 0xCE800000, 0, 0, 0, ONE, 0, 0, 0, 0x30800000]
    assert m.accumulate(products, 4) == ONE
    # s0 = 1, s1 = 2^30, s2 = -2^30, s3 = 0: (1 + 2^30) rounds to 2^30, minus 2^30 is +0
    products = [ONE, 0, 0, 0, 0x4E800000, 0, 0, 0, 0xCE800000]
    assert m.accumulate(products, 4) == 0


def test_flushed_sums_are_positive():
    # each half of the reduction flushes, and a flushed sum is +0.0
    plus = 0x00C00000
    minus = 0x80E00000
    products = [plus, 0, 0, 0, minus, 0, 0, 0, plus, 0, 0, 0, minus]
    result, partial = m.accumulate_with_partial_sums(products, 4)
    assert partial == [plus, minus, plus, minus]
    assert result == 0x00000000


def test_no_match_gives_positive_zero():
    assert m.accumulate([], 4) == 0
    assert m.accumulate([0x80000000], 4) == 0
    assert m.pair_result([(1, 0x3F80)], [(2, 0x3F80)])[0] == 0


def test_pair_matches_in_order():
    a = [(1, 0x3F80), (5, 0x4000), (9, 0x4040), (12, 0x4080)]
    b = [(0, 0x3F80), (5, 0x3F80), (6, 0x3F80), (12, 0x3F00)]
    # 2 x 1 + 4 x 0.5 = 4
    assert m.pair_result(a, b) == (0x40800000, 2)


def test_partial_sum_never_negative_zero():
    a = [(k, 0x3F80) for k in range(17)]
    b = [(0, 0x00C0)] + [(k, 0) for k in range(1, 16)] + [(16, 0x8100)]
    # groups 0 and 4 meet in s0: 1.5 x 2^-126 - 2^-125 flushes to +0.0
    products = [m.bf16_multiply(x, y) for x, y in m.matches(a, b)]
    assert m.accumulate_with_partial_sums(products, 4)[1][0] == 0
    assert m.pair_result(a, b, 4) == (0, 17)


# engine

def test_packet_layout():
    entries = list(range(256))
    beats = m.packet_beats(entries)
    assert len(beats) == 64
    assert beats[0][:2] == (1, 0)
    assert beats[63][:2] == (0, 1)
    assert beats[5][2] & 0xFFFFFFFF == 20
    assert beats[5][2] >> 96 == 23
    assert beats[63][2] >> 96 == 255


def test_small_load():
    engine = m.Engine()
    one_by_one(engine)
    a = [[[(3, 0x4000), (7, 0x4040)]]]
    b = [[[(7, 0x3F00), (8, 0x3F80)]]]
    for record in load_records(2, a, b):
        engine.apply(record)
    packet = engine.packets[2][0]
    # 3 x 0.5 = 1.5
    assert packet.entries[0] == 0x3FC00000
    assert all(value == 0 for value in packet.entries[1:])
    assert engine.registers[m.PRODUCTS] == 1
    assert engine.registers[m.LOADS] == 1
    assert engine.registers[m.PACKETS] == 1
    assert engine.registers[m.ERROR] == 0
    assert engine.ambiguities == []


def test_dropped_beats_and_extra_fibers():
    engine = m.Engine()
    one_by_one(engine)
    data, keep = m.beat_data([(1, 0x3F80)])
    engine.beat(4, 0, 1, keep, data)
    assert engine.registers[m.DROPPED_BEATS] == 1
    assert engine.registers[m.ERROR] == m.FRAMING
    engine.beat(4, 2, 1, keep, data)
    # second A fiber while B is missing is dropped, the load stays open
    engine.beat(4, 0, 1, keep, data)
    assert engine.registers[m.DROPPED_BEATS] == 2
    engine.beat(4, 1, 1, keep, data)
    assert engine.packets[4][0].entries[0] == ONE
    assert engine.registers[m.RESULT_ERROR] == 0
    engine.beat(4, 1, 1, keep, data)
    assert engine.registers[m.DROPPED_BEATS] == 3


def test_cut():
    engine = m.Engine()
    engine.write_register(m.TILE_ROWS, 2)
    engine.write_register(m.TILE_COLS, 1)
    full = [(k, 0x3F80) for k in range(8)]
    data, keep = m.beat_data(full)
    engine.beat(1, 2, 0, keep, data)
    engine.beat(1, 1, 1, keep, data)
    engine.beat(1, 2, 1, keep, data)
    packet = engine.packets[1][0]
    # row 0 kept its 8 received pairs, row 1 is empty
    assert packet.entries[0] == 0x41000000
    assert packet.entries[16] == 0
    assert packet.marked
    assert engine.registers[m.ERROR] == m.CUT
    assert engine.registers[m.RESULT_ERROR] == 0x02
    assert engine.open_loads[1] is not None


def test_short_beat_inside_fiber():
    engine = m.Engine()
    one_by_one(engine)
    pairs = [(k, 0x3F80) for k in range(12)]
    records = load_records(0, [[pairs[:4], pairs[4:]]], [[pairs[:8], pairs[8:]]])
    for record in records:
        engine.apply(record)
    assert engine.packets[0][0].entries[0] == 0x40800000
    assert engine.registers[m.ERROR] == m.SHORT
    assert engine.registers[m.PRODUCTS] == 4


def test_keep_and_gap():
    engine = m.Engine()
    one_by_one(engine)
    data, keep = m.beat_data([(k, 0x3F80) for k in range(6)])
    keep &= ~(0x3 << 8)
    engine.beat(0, 2, 1, keep, data)
    data, keep = m.beat_data([(k, 0x3F80) for k in range(6)])
    engine.beat(0, 1, 1, keep, data)
    # pair 2 is absent, pairs 3 to 5 are discarded
    assert engine.packets[0][0].entries[0] == 0x40000000
    assert engine.registers[m.ERROR] == m.KEEP | m.SHORT


def test_order_and_k_dim():
    engine = m.Engine()
    one_by_one(engine)
    engine.write_register(m.K_DIM, 6)
    data, keep = m.beat_data([(0, 0x3F80), (2, 0x3F80), (2, 0x3F80), (3, 0x3F80)])
    engine.beat(0, 2, 1, keep, data)
    data, keep = m.beat_data([(k, 0x3F80) for k in range(8)])
    engine.beat(0, 1, 1, keep, data)
    assert engine.packets[0][0].entries[0] == 0x40000000
    assert engine.registers[m.ERROR] == m.ORDER
    assert engine.packets[0][0].k_dim == 6


def test_capacity():
    engine = m.Engine()
    engine.write_register(m.TILE_COLS, 1)
    for row in range(16):
        length = 69 if row == 15 else 64
        pairs = [(k, 0x3F80) for k in range(length)]
        beats = [pairs[k:k + 8] for k in range(0, length, 8)]
        for index, chunk in enumerate(beats):
            data, keep = m.beat_data(chunk)
            engine.beat(3, int(row == 0 and index == 0) << 1, int(index == len(beats) - 1), keep, data)
    data, keep = m.beat_data([(68, 0x3F80)])
    engine.beat(3, 1, 1, keep, data)
    # pair 68 of row 15 is over segment 63 and was not kept
    assert engine.packets[3][0].entries[15 * 16] == 0
    assert engine.registers[m.ERROR] == m.CAPACITY


def test_registers():
    engine = m.Engine()
    assert engine.write_register(m.TILE_ROWS, 17) == m.SLVERR
    assert engine.write_register(m.TILE_ROWS, 0) == m.SLVERR
    assert engine.registers[m.TILE_ROWS] == 16
    assert engine.write_register(m.K_DIM, 0x10000) == m.OKAY
    assert engine.write_register(m.K_DIM, 0x10001) == m.SLVERR
    assert engine.write_register(m.ID, 0) == m.SLVERR
    assert engine.write_register(0x100, 0) == m.SLVERR
    assert engine.read_register(0x100) == (0, m.SLVERR)
    assert engine.read_register(m.CONFIG) == (0x308, m.OKAY)
    assert engine.read_register(m.STATUS) == (0xFF00, m.OKAY)
    engine.registers[m.ERROR] = 0x3F
    engine.write_register(m.ERROR, 0x05)
    assert engine.registers[m.ERROR] == 0x3A
    engine.write_register(m.LOADS, 0x12345678, strobe=0x2)
    assert engine.registers[m.LOADS] == 0x5600


def test_record_round_trip():
    record = m.stim_beat_record(5, 3, 1, 0xF0F0F0F0, (1 << 255) | 7, idle=9)
    fields = m.decode_stim_record(record)
    assert fields == {"idle": 9, "kind": 0, "tdest": 5, "tuser": 3, "tlast": 1,
                      "tkeep": 0xF0F0F0F0, "tdata": (1 << 255) | 7}
    assert record < 1 << 304
    assert m.decode_stim_record(m.stim_write_record(0x018, 100))["address"] == 0x018


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

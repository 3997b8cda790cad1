CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000

TILES = 8
TILE_SIZE = 16
SEGMENTS = 64
SEGMENT_PAIRS = 16
PACKET_BEATS = 64
DEFAULT_WIDTH = 3

# register offsets
ID = 0x000
CONFIG = 0x004
TILE_ROWS = 0x010
TILE_COLS = 0x014
K_DIM = 0x018
STATUS = 0x020
ERROR = 0x024
RESULT_ERROR = 0x028
LOADS = 0x030
PACKETS = 0x034
PRODUCTS = 0x038
BUSY_CYCLES = 0x03C
DROPPED_BEATS = 0x040

# ERROR bits
FRAMING = 1 << 0
KEEP = 1 << 1
SHORT = 1 << 2
ORDER = 1 << 3
CAPACITY = 1 << 4
CUT = 1 << 5

COUNTERS = (LOADS, PACKETS, PRODUCTS, BUSY_CYCLES, DROPPED_BEATS)
CHECKED_REGISTERS = (ERROR, RESULT_ERROR, LOADS, PACKETS, PRODUCTS, DROPPED_BEATS)
DIMENSION_RANGES = {TILE_ROWS: (1, 16), TILE_COLS: (1, 16), K_DIM: (1, 65536)}

OKAY = 0
SLVERR = 2

# case file records
BEAT = 0
WRITE = 1
BARRIER = 2
STIM_DIGITS = 76
EXPECT_DIGITS = 36
COUNTS_DIGITS = 12


# fp32 fields

def fp32_is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def fp32_is_infinity(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF == 0


def fp32_is_zero(x):
    return (x >> 23) & 0xFF == 0


def fp32_to_float(x):
    sign = -1.0 if x >> 31 else 1.0
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return sign * 0.0
    if exponent == 0xFF:
        return float("nan") if x & 0x7FFFFF else sign * float("inf")
    return sign * (0x800000 | (x & 0x7FFFFF)) * 2.0 ** (exponent - 150)


def bf16_from_parts(sign, exponent, fraction):
    return (sign & 1) << 15 | (exponent & 0xFF) << 7 | (fraction & 0x7F)


# products

def bf16_multiply(a, b):
    sign = ((a ^ b) >> 15) & 1
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF
    fraction_a = a & 0x7F
    fraction_b = b & 0x7F
    nan = (exponent_a == 0xFF and fraction_a != 0) or (exponent_b == 0xFF and fraction_b != 0)
    infinity_a = exponent_a == 0xFF and fraction_a == 0
    infinity_b = exponent_b == 0xFF and fraction_b == 0
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0

    if nan or (infinity_a and zero_b) or (infinity_b and zero_a):
        return CANONICAL_NAN
    if infinity_a or infinity_b:
        return sign << 31 | POSITIVE_INFINITY
    if zero_a or zero_b:
        return sign << 31

    significand = (0x80 | fraction_a) * (0x80 | fraction_b)
    exponent = exponent_a + exponent_b - 127
    if significand >= 1 << 15:
        exponent += 1
        fraction = (significand << 8) & 0x7FFFFF
    else:
        fraction = (significand << 9) & 0x7FFFFF
    if exponent >= 0xFF:
        return sign << 31 | POSITIVE_INFINITY
    if exponent <= 0:
        return sign << 31
    return sign << 31 | exponent << 23 | fraction


# additions

def fp32_add(x, y):
    if fp32_is_nan(x) or fp32_is_nan(y):
        return CANONICAL_NAN
    if fp32_is_infinity(x) and fp32_is_infinity(y) and (x ^ y) >> 31:
        return CANONICAL_NAN
    if fp32_is_infinity(x):
        return x
    if fp32_is_infinity(y):
        return y
    if fp32_is_zero(x) and fp32_is_zero(y):
        return NEGATIVE_ZERO if x >> 31 and y >> 31 else 0
    if fp32_is_zero(x):
        return y
    if fp32_is_zero(y):
        return x

    exponent_x = (x >> 23) & 0xFF
    exponent_y = (y >> 23) & 0xFF
    base = min(exponent_x, exponent_y)
    value_x = (0x800000 | (x & 0x7FFFFF)) << (exponent_x - base)
    value_y = (0x800000 | (y & 0x7FFFFF)) << (exponent_y - base)
    if x >> 31:
        value_x = -value_x
    if y >> 31:
        value_y = -value_y
    total = value_x + value_y
    if total == 0:
        return 0

    # round to 24 bits, nearest even, exponent unbounded
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift

    exponent = base + shift
    if exponent >= 0xFF:
        return sign << 31 | POSITIVE_INFINITY
    if exponent <= 0:
        return 0
    return sign << 31 | exponent << 23 | (significand & 0x7FFFFF)


# order of additions

def group_sum(lanes, width=DEFAULT_WIDTH):
    if width == 4:
        return fp32_add(fp32_add(lanes[0], lanes[1]), fp32_add(lanes[2], lanes[3]))
    if width == 3:
        return fp32_add(fp32_add(lanes[0], lanes[1]), lanes[2])
    raise ValueError("intersection width must be 3 or 4")


def accumulate_with_partial_sums(products, width=DEFAULT_WIDTH):
    partial = [0, 0, 0, 0]
    for group, start in enumerate(range(0, len(products), width)):
        lanes = list(products[start:start + width])
        lanes += [0] * (width - len(lanes))
        partial[group % 4] = fp32_add(partial[group % 4], group_sum(lanes, width))
    result = fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]))
    return result, partial


def accumulate(products, width=DEFAULT_WIDTH):
    return accumulate_with_partial_sums(products, width)[0]


def matches(a_pairs, b_pairs):
    found = []
    i = 0
    j = 0
    while i < len(a_pairs) and j < len(b_pairs):
        if a_pairs[i][0] == b_pairs[j][0]:
            found.append((a_pairs[i][1], b_pairs[j][1]))
            i += 1
            j += 1
        elif a_pairs[i][0] < b_pairs[j][0]:
            i += 1
        else:
            j += 1
    return found


def pair_result(a_pairs, b_pairs, width=DEFAULT_WIDTH):
    """Result bits and match count of one (A fiber, B fiber) pair of (coordinate, bf16) lists."""
    matched = matches(a_pairs, b_pairs)
    products = [bf16_multiply(a, b) for a, b in matched]
    return accumulate(products, width), len(matched)


def tile_result(a_fibers, b_fibers, rows, cols, width=DEFAULT_WIDTH):
    """The 16 x 16 output tile (row-major fp32 bits) and the number of products."""
    entries = [0] * (TILE_SIZE * TILE_SIZE)
    products = 0
    for i in range(rows):
        for j in range(cols):
            a_pairs = a_fibers[i] if i < len(a_fibers) else []
            b_pairs = b_fibers[j] if j < len(b_fibers) else []
            entries[i * TILE_SIZE + j], count = pair_result(a_pairs, b_pairs, width)
            products += count
    return entries, products


def packet_beats(entries):
    """The 64 result beats of an output tile as (tuser, tlast, tdata)."""
    beats = []
    for beat in range(PACKET_BEATS):
        row = beat // 4
        column = 4 * (beat % 4)
        data = 0
        for lane in range(4):
            data |= entries[row * TILE_SIZE + column + lane] << (32 * lane)
        beats.append((int(beat == 0), int(beat == PACKET_BEATS - 1), data))
    return beats


# stream beat fields

def pair_fields(tdata, k):
    word = (tdata >> (32 * k)) & 0xFFFFFFFF
    return word >> 16, word & 0xFFFF


def pair_keep(tkeep, k):
    return (tkeep >> (4 * k)) & 0xF


def beat_data(pairs):
    """tdata and tkeep of a beat whose pairs 0 upwards are the given (coordinate, bf16) pairs."""
    data = 0
    keep = 0
    for k, (coordinate, value) in enumerate(pairs):
        data |= ((coordinate & 0xFFFF) << 16 | (value & 0xFFFF)) << (32 * k)
        keep |= 0xF << (4 * k)
    return data, keep


# engine

class Packet:
    def __init__(self, tile, load_number, entries, products, marked, rows, cols, k_dim):
        self.tile = tile
        self.load_number = load_number
        self.entries = entries
        self.products = products
        self.marked = marked
        self.rows = rows
        self.cols = cols
        self.k_dim = k_dim

    def beats(self):
        return packet_beats(self.entries)


class Fiber:
    def __init__(self, segment):
        self.segment = segment
        self.pairs = []
        self.truncated = False
        self.previous = None


class Load:
    def __init__(self, number, rows, cols, k_dim):
        self.number = number
        self.rows = rows
        self.cols = cols
        self.k_dim = k_dim
        self.marked = False
        self.fibers = ([], [])
        self.current = [None, None]
        self.segment = [0, 0]

    def needed(self, operand):
        return self.cols if operand else self.rows

    def operand_complete(self, operand):
        return len(self.fibers[operand]) == self.needed(operand)

    def complete(self):
        return self.operand_complete(0) and self.operand_complete(1)


class Engine:
    """Untimed model of spgemm_engine at its ports."""

    def __init__(self, width=DEFAULT_WIDTH):
        if width not in (3, 4):
            raise ValueError("intersection width must be 3 or 4")
        self.width = width
        self.reset()

    def reset(self):
        self.registers = {
            TILE_ROWS: 16,
            TILE_COLS: 16,
            K_DIM: 0x10000,
            ERROR: 0,
            RESULT_ERROR: 0,
        }
        for counter in COUNTERS:
            self.registers[counter] = 0
        self.open_loads = [None] * TILES
        self.load_numbers = [0] * TILES
        self.packets = [[] for _ in range(TILES)]
        self.ambiguities = []
        self.beats = 0

    # registers

    def read_register(self, address):
        address &= 0xFFC
        if address == ID:
            return 0x53504701, OKAY
        if address == CONFIG:
            return self.width << 8 | TILES, OKAY
        if address == STATUS:
            # idle engine: every set free, nothing computing or held
            opened = sum(1 << t for t in range(TILES) if self.open_loads[t] is not None)
            return opened << 16 | 0xFF00, OKAY
        if address in self.registers:
            return self.registers[address], OKAY
        return 0, SLVERR

    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address not in self.registers:
            return SLVERR
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if mask == 0:
            return OKAY
        if address in (ERROR, RESULT_ERROR):
            self.registers[address] &= ~(data & mask) & 0xFFFFFFFF
            return OKAY
        value = (self.registers[address] & ~mask) | (data & mask)
        if address in DIMENSION_RANGES:
            low, high = DIMENSION_RANGES[address]
            if not low <= value <= high:
                return SLVERR
        self.registers[address] = value & 0xFFFFFFFF
        return OKAY

    def _count(self, counter, amount=1):
        self.registers[counter] = (self.registers[counter] + amount) & 0xFFFFFFFF

    def _flag(self, flags):
        self.registers[ERROR] |= flags

    def _ambiguous(self, tile, text):
        self.ambiguities.append("beat %d, tile %d: %s" % (self.beats, tile, text))

    # fiber stream

    def beat(self, tdest, tuser, tlast, tkeep, tdata):
        self.beats += 1
        tile = tdest & 7
        operand = tuser & 1
        first = (tuser >> 1) & 1
        keep_error = any(pair_keep(tkeep, k) not in (0, 0xF) for k in range(8))

        if first:
            if self.open_loads[tile] is not None:
                self._close(tile, cut=True)
            self.open_loads[tile] = Load(self.load_numbers[tile],
                                         self.registers[TILE_ROWS],
                                         self.registers[TILE_COLS],
                                         self.registers[K_DIM])
            self.load_numbers[tile] += 1
            self._count(LOADS)
        else:
            load = self.open_loads[tile]
            if load is None or load.operand_complete(operand):
                if keep_error and not self.registers[ERROR] & KEEP:
                    self._ambiguous(tile, "dropped beat with differing tkeep bits")
                self._flag(FRAMING)
                self._count(DROPPED_BEATS)
                return

        load = self.open_loads[tile]
        if keep_error:
            if load.current[operand] is not None and load.current[operand].truncated \
                    and not self.registers[ERROR] & KEEP:
                self._ambiguous(tile, "differing tkeep bits in a discarded beat")
            self._flag(KEEP)
            load.marked = True

        fiber = load.current[operand]
        if fiber is None:
            fiber = Fiber(load.segment[operand])
            load.current[operand] = fiber
        self._fill(tile, load, fiber, tlast, tkeep, tdata)

        if tlast:
            load.fibers[operand].append(fiber.pairs)
            used = -(-len(fiber.pairs) // SEGMENT_PAIRS)
            load.segment[operand] = fiber.segment + used
            load.current[operand] = None
            if load.complete():
                self._close(tile, cut=False)

    def _fill(self, tile, load, fiber, tlast, tkeep, tdata):
        present = [pair_keep(tkeep, k) == 0xF for k in range(8)]
        count = present.index(False) if False in present else 8
        gap = any(present[count:])
        short = gap or (count < 8 and not tlast)

        # rules that apply to pairs after the point of truncation are not
        # defined, so they are only reported
        if fiber.truncated:
            self._check_discarded(tile, load, fiber, tdata, present, short, 0)
            return

        for k in range(count):
            coordinate, value = pair_fields(tdata, k)
            broken = 0
            if fiber.previous is not None and coordinate <= fiber.previous:
                broken |= ORDER
            if coordinate >= load.k_dim:
                broken |= ORDER
            if fiber.segment + len(fiber.pairs) // SEGMENT_PAIRS >= SEGMENTS:
                broken |= CAPACITY
            if broken:
                if broken == ORDER | CAPACITY and (self.registers[ERROR] & broken) != broken:
                    self._ambiguous(tile, "pair breaks both the order and the capacity rule")
                self._flag(broken)
                load.marked = True
                fiber.truncated = True
                fiber.previous = coordinate
                self._check_discarded(tile, load, fiber, tdata, present, short, k + 1)
                return
            fiber.pairs.append((coordinate, value))
            fiber.previous = coordinate

        if short:
            self._flag(SHORT)
            load.marked = True
            if not tlast:
                fiber.truncated = True

    def _check_discarded(self, tile, load, fiber, tdata, present, short, start):
        possible = 0
        if short:
            possible |= SHORT
        for k in range(start, 8):
            if not present[k]:
                break
            coordinate = pair_fields(tdata, k)[0]
            if fiber.previous is not None and coordinate <= fiber.previous:
                possible |= ORDER
            if coordinate >= load.k_dim:
                possible |= ORDER
            fiber.previous = coordinate
        missing = possible & ~self.registers[ERROR]
        if missing:
            self._ambiguous(tile, "discarded pairs break a rule whose flag is not yet set (0x%02x)" % missing)

    def _close(self, tile, cut):
        load = self.open_loads[tile]
        if cut:
            self._flag(CUT)
            load.marked = True
            for operand in (0, 1):
                if load.current[operand] is not None:
                    load.fibers[operand].append(load.current[operand].pairs)
                    load.current[operand] = None
        a_fibers, b_fibers = load.fibers
        entries, products = tile_result(a_fibers, b_fibers, load.rows, load.cols, self.width)
        self.packets[tile].append(Packet(tile, load.number, entries, products, load.marked,
                                         load.rows, load.cols, load.k_dim))
        self._count(PRODUCTS, products)
        self._count(PACKETS)
        if load.marked:
            self.registers[RESULT_ERROR] |= 1 << tile
        self.open_loads[tile] = None

    # case records

    def apply(self, record):
        fields = decode_stim_record(record)
        kind = fields["kind"]
        if kind == BEAT:
            self.beat(fields["tdest"], fields["tuser"], fields["tlast"], fields["tkeep"], fields["tdata"])
        elif kind == WRITE:
            return self.write_register(fields["address"], fields["data"])
        elif kind == BARRIER:
            pass
        else:
            raise ValueError("record kind %d is not defined" % kind)
        return None

    def packet_counts(self):
        return [len(packets) for packets in self.packets]

    def expected_beats(self):
        records = []
        for tile in range(TILES):
            for packet in self.packets[tile]:
                for tuser, tlast, tdata in packet.beats():
                    records.append(expect_record(tile, tuser, tlast, tdata))
        return records

    def expected_counts(self):
        return [counts_record(address, self.registers[address]) for address in CHECKED_REGISTERS]

    def has_open_load(self):
        return any(load is not None for load in self.open_loads)


# case files

def stim_beat_record(tdest, tuser, tlast, tkeep, tdata, idle=0):
    return (idle << 296 | BEAT << 294 | (tdest & 7) << 291 | (tuser & 3) << 289
            | (tlast & 1) << 288 | (tkeep & 0xFFFFFFFF) << 256 | (tdata & ((1 << 256) - 1)))


def stim_write_record(address, data, idle=0):
    return idle << 296 | WRITE << 294 | (address & 0xFFF) << 32 | (data & 0xFFFFFFFF)


def stim_barrier_record(packet_counts, idle=0):
    # bits 8t + 7 to 8t hold tile t's packets expected up to the barrier
    payload = 0
    for tile, count in enumerate(packet_counts):
        payload |= (count & 0xFF) << (8 * tile)
    return idle << 296 | BARRIER << 294 | payload


def decode_stim_record(record):
    kind = (record >> 294) & 3
    fields = {"idle": (record >> 296) & 0xFF, "kind": kind}
    if kind == BEAT:
        fields.update(tdest=(record >> 291) & 7, tuser=(record >> 289) & 3, tlast=(record >> 288) & 1,
                      tkeep=(record >> 256) & 0xFFFFFFFF, tdata=record & ((1 << 256) - 1))
    elif kind == WRITE:
        fields.update(address=(record >> 32) & 0xFFF, data=record & 0xFFFFFFFF)
    elif kind == BARRIER:
        fields.update(packet_counts=[(record >> (8 * t)) & 0xFF for t in range(TILES)])
    return fields


def expect_record(tile, tuser, tlast, tdata):
    return (tile & 0xF) << 140 | (tuser & 1) << 137 | (tlast & 1) << 136 | (tdata & ((1 << 128) - 1))


def counts_record(address, value):
    return (address & 0xFFFF) << 32 | (value & 0xFFFFFFFF)


def write_hex_file(path, records, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write("%0*x\n" % (digits, len(records)))
        for record in records:
            handle.write("%0*x\n" % (digits, record))


def read_hex_file(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if values[0] != len(values) - 1:
        raise ValueError("%s: count %d does not match %d records" % (path, values[0], len(values) - 1))
    return values[1:]


def run_records(records, width=DEFAULT_WIDTH, engine=None):
    """Apply stimulus records to an engine (a new one unless given) and return it."""
    if engine is None:
        engine = Engine(width)
    for record in records:
        engine.apply(record)
    return engine

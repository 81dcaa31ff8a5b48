# ----------------------------------------------------------------------
# lgt_model.py    Bit-exact reference model of the tile
# ----------------------------------------------------------------------

TOKENS = 6
ELEMENTS = 256
GROUPS = 64
GROUP_SIZE = 4
BEATS = 32
ENTRIES = 41
INDEX_LIMIT = 64
SIDES = 2
POSITIONS = 4
ENGINES = 8

ENTRY_BITS = 10
PARTITION_BITS = 14
TILE_BITS = 17
SUM_BITS = 16

CODE_BITS = 7
ACT_BITS = 8
WC_WIDTH = GROUPS * CODE_BITS
ACT_WIDTH = TOKENS * 8 * ACT_BITS
PS_WIDTH = TOKENS * SUM_BITS


# ----------------------------------------------------------------------
# Fixed-width helpers
# ----------------------------------------------------------------------

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits=SUM_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# ----------------------------------------------------------------------
# Code packing
# ----------------------------------------------------------------------

def digits(value):
    """Balanced-ternary digits (w0, w1, w2, w3) of value, w0 weighing 27."""
    result = []
    for weight in (27, 9, 3, 1):
        digit = 0
        if value > (weight - 1) // 2:
            digit = 1
        elif value < -((weight - 1) // 2):
            digit = -1
        result.append(digit)
        value -= digit * weight
    assert value == 0
    return tuple(result)


def encode(weights):
    w0, w1, w2, w3 = weights
    for w in weights:
        if w not in (-1, 0, 1):
            raise ValueError("weight %r is not ternary" % (w,))
    u = 27 * w0 + 9 * w1 + 3 * w2 + w3
    sign = 1 if u < 0 else 0
    return (sign << 6) | abs(u)


def code_sign(code):
    return (code >> 6) & 1


def code_index(code):
    return code & 0x3F


def is_legal(code):
    return code_index(code) < ENTRIES


def decode(code):
    """Weights of a code, or None for an illegal index."""
    if not is_legal(code):
        return None
    weights = digits(code_index(code))
    if code_sign(code):
        weights = tuple(-w for w in weights)
    return weights


def sanitize(code):
    """Code as the input stage passes it on: an illegal index becomes index 0, sign 0."""
    return code if is_legal(code) else 0


# ----------------------------------------------------------------------
# Table build and lookup
# ----------------------------------------------------------------------

def build_table(group_acts):
    """41 entries by six tokens; group_acts[t][i] is element i of token t."""
    table = []
    for j in range(ENTRIES):
        d = digits(j)
        row = []
        for t in range(TOKENS):
            entry = sum(d[i] * group_acts[t][i] for i in range(GROUP_SIZE))
            assert fits(entry, ENTRY_BITS)
            row.append(entry)
        table.append(row)
    return table


def lookup(table, code):
    code = sanitize(code)
    entry = table[code_index(code)]
    if code_sign(code):
        return [-value for value in entry]
    return list(entry)


def group_acts(chunk, group):
    return [[chunk[t][GROUP_SIZE * group + i] for i in range(GROUP_SIZE)]
            for t in range(TOKENS)]


def build_tables(chunk):
    return [build_table(group_acts(chunk, g)) for g in range(GROUPS)]


# ----------------------------------------------------------------------
# Placement of groups
# ----------------------------------------------------------------------

def group_of(side, position, engine):
    return 2 * (ENGINES * position + engine) + side


def beat_of(position, engine):
    return ENGINES * position + engine


# ----------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------

def partition_sum(tables, codes, side, position):
    total = [0] * TOKENS
    for engine in range(ENGINES):
        g = group_of(side, position, engine)
        values = lookup(tables[g], codes[g])
        for t in range(TOKENS):
            total[t] += values[t]
    for value in total:
        assert fits(value, PARTITION_BITS)
    return total


def tile_sum(tables, codes):
    total = [0] * TOKENS
    for side in range(SIDES):
        for position in range(POSITIONS):
            part = partition_sum(tables, codes, side, position)
            for t in range(TOKENS):
                total[t] += part[t]
    for value in total:
        assert fits(value, TILE_BITS)
    return total


def row_sums(tables, codes):
    return [saturate(value) for value in tile_sum(tables, codes)]


def direct_sums(chunk, codes):
    """Row sums by the plain dot product, for cross-checks."""
    total = [0] * TOKENS
    for g in range(GROUPS):
        weights = decode(codes[g]) or (0, 0, 0, 0)
        for t in range(TOKENS):
            for i in range(GROUP_SIZE):
                total[t] += weights[i] * chunk[t][GROUP_SIZE * g + i]
    return [saturate(value) for value in total]


def ps_last(wc_last):
    return wc_last


# ----------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------

def pack_codes(codes):
    word = 0
    for j, code in enumerate(codes):
        word |= (code & 0x7F) << (CODE_BITS * j)
    return word


def unpack_codes(word):
    return [(word >> (CODE_BITS * j)) & 0x7F for j in range(GROUPS)]


def pack_beat(chunk, beat):
    word = 0
    for t in range(TOKENS):
        for e in range(8):
            value = chunk[t][8 * beat + e]
            word |= to_unsigned(value, ACT_BITS) << (64 * t + 8 * e)
    return word


def unpack_beats(beats):
    chunk = [[0] * ELEMENTS for _ in range(TOKENS)]
    for b, word in enumerate(beats):
        for t in range(TOKENS):
            for e in range(8):
                chunk[t][8 * b + e] = to_signed(word >> (64 * t + 8 * e), ACT_BITS)
    return chunk


def pack_sums(sums):
    word = 0
    for t, value in enumerate(sums):
        word |= to_unsigned(value, SUM_BITS) << (SUM_BITS * t)
    return word


def unpack_sums(word):
    return [to_signed(word >> (SUM_BITS * t), SUM_BITS) for t in range(TOKENS)]


def pack_table_word(entry):
    """SRAM word of one entry; bits 63 to 60 stay zero."""
    word = 0
    for t, value in enumerate(entry):
        word |= to_unsigned(value, ENTRY_BITS) << (ENTRY_BITS * t)
    return word


# ----------------------------------------------------------------------
# Set and stream level
# ----------------------------------------------------------------------

class Tile:
    """Rows of set k are served by the tables of chunk k."""

    def __init__(self):
        self.chunks = []
        self.illegal = 0

    def load_chunk(self, chunk):
        self.chunks.append(build_tables(chunk))

    def row(self, set_index, codes, wc_last):
        self.illegal += sum(1 for code in codes if not is_legal(code))
        return row_sums(self.chunks[set_index], codes), ps_last(wc_last)

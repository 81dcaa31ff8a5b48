# ----------------------------------------------------------------------
# test_lgt_model.py    Checks of the reference model
# ----------------------------------------------------------------------

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lgt_model as m


def random_chunk(rng):
    return [[rng.randint(-128, 127) for _ in range(m.ELEMENTS)] for _ in range(m.TOKENS)]


def random_codes(rng):
    patterns = list(itertools.product((-1, 0, 1), repeat=4))
    return [m.encode(rng.choice(patterns)) for _ in range(m.GROUPS)]


# ----------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------

def test_patterns_map_to_41_indices():
    patterns = list(itertools.product((-1, 0, 1), repeat=4))
    assert len(patterns) == 81
    by_index = {}
    for weights in patterns:
        code = m.encode(weights)
        assert code >> 7 == 0
        by_index.setdefault(m.code_index(code), []).append((weights, m.code_sign(code)))
    assert sorted(by_index) == list(range(41))
    assert by_index[0] == [((0, 0, 0, 0), 0)]
    for index in range(1, 41):
        pair = by_index[index]
        assert len(pair) == 2
        (first, first_sign), (second, second_sign) = pair
        assert tuple(-w for w in first) == second
        assert {first_sign, second_sign} == {0, 1}


def test_positive_codes_lead_with_plus_one():
    for index in range(1, 41):
        weights = m.decode(index)
        assert weights[next(i for i, w in enumerate(weights) if w)] == 1


def test_decode_inverts_encode():
    for weights in itertools.product((-1, 0, 1), repeat=4):
        assert m.decode(m.encode(weights)) == weights


def test_illegal_indices():
    for index in range(41, 64):
        for sign in (0, 1):
            code = (sign << 6) | index
            assert not m.is_legal(code)
            assert m.decode(code) is None
            assert m.sanitize(code) == 0


# ----------------------------------------------------------------------
# Tables and sums
# ----------------------------------------------------------------------

def test_lookup_equals_dot_product():
    rng = random.Random(11)
    for _ in range(50):
        acts = [[rng.randint(-128, 127) for _ in range(4)] for _ in range(m.TOKENS)]
        table = m.build_table(acts)
        assert table[0] == [0] * m.TOKENS
        for weights in itertools.product((-1, 0, 1), repeat=4):
            expected = [sum(w * a for w, a in zip(weights, acts[t])) for t in range(m.TOKENS)]
            assert m.lookup(table, m.encode(weights)) == expected


def test_illegal_code_contributes_zero():
    rng = random.Random(12)
    acts = [[rng.randint(-128, 127) for _ in range(4)] for _ in range(m.TOKENS)]
    table = m.build_table(acts)
    for index in range(41, 64):
        for sign in (0, 1):
            assert m.lookup(table, (sign << 6) | index) == [0] * m.TOKENS


def test_row_sum_equals_direct_sum():
    rng = random.Random(13)
    for _ in range(20):
        chunk = random_chunk(rng)
        codes = random_codes(rng)
        for _ in range(4):
            codes[rng.randrange(m.GROUPS)] = rng.randint(41, 63) | (rng.randint(0, 1) << 6)
        assert m.row_sums(m.build_tables(chunk), codes) == m.direct_sums(chunk, codes)


def test_partitions_cover_every_group_once():
    groups = sorted(m.group_of(s, p, e) for s in range(2) for p in range(4) for e in range(8))
    assert groups == list(range(m.GROUPS))
    for s in range(2):
        for p in range(4):
            for e in range(8):
                assert m.group_of(s, p, e) // 2 == m.beat_of(p, e)


def test_saturation_at_both_ends():
    assert m.saturate(32767) == 32767
    assert m.saturate(32768) == 32767
    assert m.saturate(65535) == 32767
    assert m.saturate(-32768) == -32768
    assert m.saturate(-32769) == -32768
    assert m.saturate(-65536) == -32768
    assert m.saturate(-5) == -5


def test_extreme_rows():
    ones = m.encode((1, 1, 1, 1))
    minus_ones = m.encode((-1, -1, -1, -1))
    high = [[127] * m.ELEMENTS for _ in range(m.TOKENS)]
    low = [[-128] * m.ELEMENTS for _ in range(m.TOKENS)]
    assert m.row_sums(m.build_tables(high), [ones] * 64) == [32512] * 6
    assert m.row_sums(m.build_tables(high), [minus_ones] * 64) == [-32512] * 6
    assert m.row_sums(m.build_tables(low), [ones] * 64) == [-32768] * 6
    assert m.tile_sum(m.build_tables(low), [minus_ones] * 64) == [32768] * 6
    assert m.row_sums(m.build_tables(low), [minus_ones] * 64) == [32767] * 6


def test_entry_and_sum_widths():
    for value in (-128, 127):
        for other in (-128, 127):
            acts = [[value, other, other, other] for _ in range(m.TOKENS)]
            for entry in m.build_table(acts):
                assert m.fits(entry[0], m.ENTRY_BITS)
    acts = [[127, -128, -128, -128] for _ in range(m.TOKENS)]
    assert max(row[0] for row in m.build_table(acts)) == 511
    acts = [[-128] * 4 for _ in range(m.TOKENS)]
    assert min(row[0] for row in m.build_table(acts)) == -512


# ----------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------

def test_code_and_sum_bit_positions():
    codes = [0] * m.GROUPS
    codes[5] = 0x45
    assert m.pack_codes(codes) == 0x45 << 35
    assert m.unpack_codes(m.pack_codes(codes)) == codes
    assert m.pack_sums([0, 0, -1, 0, 0, 0]) == 0xFFFF << 32
    assert m.unpack_sums(m.pack_sums([1, -2, 3, -32768, 32767, 0])) == [1, -2, 3, -32768, 32767, 0]


def test_beat_layout():
    chunk = [[0] * m.ELEMENTS for _ in range(m.TOKENS)]
    chunk[2][8 * 3 + 5] = -1
    word = m.pack_beat(chunk, 3)
    assert word == 0xFF << (64 * 2 + 8 * 5)
    rng = random.Random(14)
    chunk = random_chunk(rng)
    assert m.unpack_beats([m.pack_beat(chunk, b) for b in range(m.BEATS)]) == chunk


def test_table_word_layout():
    word = m.pack_table_word([-1, 0, 0, 0, 0, 1])
    assert word == 0x3FF | (1 << 50)
    assert word >> 60 == 0


def test_ps_last_follows_wc_last():
    tile = m.Tile()
    tile.load_chunk([[1] * m.ELEMENTS for _ in range(m.TOKENS)])
    assert tile.row(0, [0] * 64, 1)[1] == 1
    assert tile.row(0, [0] * 64, 0)[1] == 0


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)

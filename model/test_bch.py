# ----------------------------------------------------------------------------
# test_bch.py : tests of the (44,32) BCH model
# ----------------------------------------------------------------------------

import itertools
import random

import nvmc_bch as bch

# ============================================================================
# Code construction
# ============================================================================

def test_generator():
    assert bch.M1 == 0b1000011
    assert bch.GENERATOR == 0x1539
    assert bch.GENERATOR.bit_length() - 1 == bch.PARITY_BITS


def test_generator_roots():
    for power in (1, 2, 3, 4, 6, 8, 12):
        value = 0
        for k in range(bch.GENERATOR.bit_length()):
            if (bch.GENERATOR >> k) & 1:
                value ^= bch.gf_pow(power * k)
        assert value == 0, power


def test_zero_is_codeword():
    assert bch.encode(0) == 0
    assert bch.decode(0) == (0, bch.STATUS_CLEAN, [])
    assert bch.encode_line(0) == 0


def test_layout():
    word = bch.encode(0x80000001)
    assert (word >> 12) & 1 == 1
    assert (word >> 43) & 1 == 1
    assert word & 0xFFF == bch.parity(0x80000001)
    line = bch.encode_line(1 << 32)
    assert line & bch.CW_MASK == 0
    assert (line >> 44) & bch.CW_MASK == bch.encode(1)


# ============================================================================
# Round trips and correction
# ============================================================================

def test_round_trip():
    rng = random.Random(1)
    for data in [0, 0xFFFFFFFF, 0xA5A5A5A5] + [rng.getrandbits(32) for _ in range(200)]:
        assert bch.decode(bch.encode(data)) == (data, bch.STATUS_CLEAN, [])


def test_every_single_error():
    data = 0x1234ABCD
    word = bch.encode(data)
    for k in range(bch.N):
        decoded, status, positions = bch.decode(word ^ (1 << k))
        assert (decoded, status, positions) == (data, bch.STATUS_CORRECTED, [k])


def test_every_double_error():
    rng = random.Random(2)
    for i, j in itertools.combinations(range(bch.N), 2):
        data = rng.getrandbits(32)
        decoded, status, positions = bch.decode(bch.encode(data) ^ (1 << i) ^ (1 << j))
        assert decoded == data
        assert status == bch.STATUS_CORRECTED
        assert sorted(positions) == [i, j]


def test_line_round_trip():
    rng = random.Random(3)
    data = rng.getrandbits(128)
    line = bch.encode_line(data) ^ (1 << 5) ^ (1 << 50) ^ (1 << 51) ^ (1 << 175)
    decoded, statuses = bch.decode_line(line)
    assert decoded == data
    assert statuses == [bch.STATUS_CORRECTED, bch.STATUS_CORRECTED, bch.STATUS_CLEAN, bch.STATUS_CORRECTED]


# ============================================================================
# Distance and three errors
# ============================================================================

def test_minimum_distance():
    distance, witness = bch.minimum_distance()
    assert distance == 5
    word = sum(1 << k for k in witness)
    assert bch.syndromes(word) == (0, 0)


def test_three_errors_never_clean():
    detected, miscorrected = bch.three_error_outcomes()
    assert len(detected) + len(miscorrected) == 13244
    assert len(detected) == 10724
    for triple, positions in miscorrected:
        word = sum(1 << k for k in triple) ^ sum(1 << k for k in positions)
        assert bch.syndromes(word) == (0, 0)
        assert len(set(positions) | set(triple)) == 5


def test_uncorrectable_passes_data():
    detected, _ = bch.three_error_outcomes()
    triple = next(t for t in detected if min(t) >= 12)
    error = sum(1 << k for k in triple)
    decoded, status, positions = bch.decode(bch.encode(0xDEADBEEF) ^ error)
    assert status == bch.STATUS_UNCORRECTABLE and positions == []
    assert decoded == 0xDEADBEEF ^ (error >> 12)


def test_position_outside_word_flagged():
    # a single error located at x^44..x^62 cannot come from a 44-bit word
    assert bch.locate(bch.gf_pow(50), bch.gf_pow(150)) is None

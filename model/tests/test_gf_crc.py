import itertools

import pytest

from ecrmodel import crc, gf, rs


def test_tables_match_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == gf.mul_slow(a, b)


def test_inverse():
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.inv(0)


def test_generator_is_mds():
    for columns in itertools.combinations(range(rs.SHARDS), rs.DATA_SHARDS):
        gf.mat_inv([rs.GENERATOR[s] for s in columns])


def test_singular_matrix_is_rejected():
    with pytest.raises(ValueError):
        gf.mat_inv([[1, 2], [1, 2]])


def test_cauchy_construction():
    assert rs.CAUCHY[0][0] == gf.inv(12 ^ 0)
    assert rs.CAUCHY[3][11] == gf.inv(15 ^ 11)
    assert rs.CAUCHY[2][5] == gf.inv(14 ^ 5)


def test_crc32c_check_value():
    assert crc.crc32c(b"123456789") == 0xE3069283


def test_crc32c_sees_a_flipped_bit():
    assert crc.crc32c(b"123456788") != 0xE3069283


def test_crc32c_other_known_values():
    assert crc.crc32c(b"") == 0
    assert crc.crc32c(bytes(32)) == 0x8A9136AA
    assert crc.crc32c(b"\xff" * 32) == 0x62A8AB43


def test_segment_crc_is_over_words_in_order():
    words = [bytes([w] * 32) for w in range(8)]
    assert crc.segment_crc(words) == crc.crc32c(b"".join(words))
    assert crc.segment_crc(words[::-1]) != crc.segment_crc(words)

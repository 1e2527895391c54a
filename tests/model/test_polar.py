# ============================================================================
# test_polar.py -- DCI polar chain
# ============================================================================

import random
from math import ceil

import numpy as np
import pytest
from py3gpp import nrCRCEncode, nrPolarEncode, nrRateMatchPolar
from py3gpp.nrPolarDecode import Polar_SC_decoder

from model import polar


def random_bits(count, seed):
    rng = random.Random(repr(seed))
    return [rng.getrandbits(1) for _ in range(count)]


def rate_matched_configurations(kind):
    for a_length in range(12, 141, 8):
        k = a_length + polar.CRC_LENGTH
        for e in range(k + 1, 1200, 11):
            n, _ = polar.frozen_set(k, e)
            size = 1 << n
            if kind == "repetition" and e >= size:
                yield a_length, e
            if kind == "puncturing" and e < size and polar.is_puncturing(k, e):
                yield a_length, e
            if kind == "shortening" and e < size and not polar.is_puncturing(k, e):
                yield a_length, e


# ----------------------------------------------------------------------------
# Against py3gpp
# ----------------------------------------------------------------------------

def test_crc_with_rnti_matches_py3gpp():
    for a_length in (12, 40, 140):
        a = random_bits(a_length, ("crc", a_length))
        rnti = 0xB00F + a_length
        reference = nrCRCEncode(np.array([1] * 24 + a), "24C", mask=rnti)[24:, 0]
        assert polar.attach_crc(a, rnti) == list(reference)


def test_repetition_matches_py3gpp():
    # py3gpp rate-matches by repetition only and takes N from its nmax
    count = 0
    configurations = list(rate_matched_configurations("repetition"))[::5]
    for a_length, e in configurations + [(140, 8192), (12, 8192)]:
        k = a_length + polar.CRC_LENGTH
        n, frozen = polar.frozen_set(k, e)
        a = random_bits(a_length, (a_length, e))
        c = polar.attach_crc(a, 0x4A4A)
        coded = nrPolarEncode(np.array(c), e, nmax=n, iil=True)
        reference = nrRateMatchPolar(coded, k, e)
        assert polar.encode_dci(a, 0x4A4A, e, frozen) == list(reference), (a_length, e)
        count += 1
    assert count > 20


# ----------------------------------------------------------------------------
# Code length and frozen set
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("k,e,n", [
    (36, 50, 6), (38, 70, 6), (36, 100, 7), (80, 120, 7), (64, 140, 7),
    (164, 200, 8), (60, 200, 8), (44, 150, 8), (100, 280, 8), (164, 1000, 9),
    (100, 400, 9), (100, 300, 9), (164, 360, 9), (36, 37, 6), (164, 8192, 9),
])
def test_code_exponent(k, e, n):
    assert polar.code_exponent(k, e) == n


def test_shortest_dci_code_is_64():
    assert min(polar.code_exponent(k, e) for k in range(36, 165) for e in range(k + 1, 400)) == 6


@pytest.mark.parametrize("kind", ("repetition", "puncturing", "shortening"))
def test_frozen_set_excludes_removed_positions(kind):
    for a_length, e in rate_matched_configurations(kind):
        k = a_length + polar.CRC_LENGTH
        n, frozen = polar.frozen_set(k, e)
        size = 1 << n
        assert len(frozen) == size and size - sum(frozen) == k
        if kind == "puncturing":
            removed = [polar.subblock_index(i, size) for i in range(size - e)]
            if 4 * e >= 3 * size:
                removed += range(ceil(3 * size / 4 - e / 2))
            else:
                removed += range(ceil(9 * size / 16 - e / 4))
        elif kind == "shortening":
            removed = [polar.subblock_index(i, size) for i in range(e, size)]
        else:
            removed = []
        assert all(frozen[index] for index in removed), (a_length, e)


def test_shortened_bits_are_zero():
    for a_length, e in rate_matched_configurations("shortening"):
        k = a_length + polar.CRC_LENGTH
        n, frozen = polar.frozen_set(k, e)
        c = polar.attach_crc(random_bits(a_length, (a_length, e)), 0x0001)
        y = polar.subblock_interleave(polar.transform(polar.place(c, frozen)))
        assert not any(y[e:]), (a_length, e)


@pytest.mark.parametrize("kind", ("puncturing", "shortening"))
def test_noise_free_decoding(kind):
    # A successive-cancellation decoder must recover u from the E sent bits
    for a_length, e in list(rate_matched_configurations(kind))[::3]:
        k = a_length + polar.CRC_LENGTH
        n, frozen = polar.frozen_set(k, e)
        size = 1 << n
        a = random_bits(a_length, ("decode", a_length, e))
        sent = polar.encode_dci(a, 0x7E57, e, frozen)
        llr = np.zeros(size) if kind == "puncturing" else np.full(size, 1000.0)
        start = polar.start_position(k, e, size)
        for i, bit in enumerate(sent):
            llr[polar.subblock_index(start + i, size)] = 1.0 - 2 * bit
        u = Polar_SC_decoder(size, [i for i in range(size) if frozen[i]], llr)
        assert list(u) == polar.place(polar.attach_crc(a, 0x7E57), frozen), (a_length, e)


# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------

def test_transform_is_involution():
    u = random_bits(512, "transform")
    assert polar.transform(polar.transform(u)) == u


def test_transform_small():
    assert polar.transform([1, 0, 0, 0]) == [1, 0, 0, 0]
    assert polar.transform([0, 0, 0, 1]) == [1, 1, 1, 1]
    assert polar.transform([0, 1, 0, 0]) == [1, 1, 0, 0]


def test_bit_selection_modes():
    y = list(range(128))
    assert polar.select(y, 36, 100) == list(range(28, 128))
    assert polar.select(y, 80, 120) == list(range(120))
    assert polar.select(y, 64, 140) == list(range(128)) + list(range(12))

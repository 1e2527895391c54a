# ============================================================================
# test_crc.py -- CRC polynomials against py3gpp
# ============================================================================

import random

import numpy as np
import pytest
from py3gpp import nrCRCEncode

from model.crc import POLYNOMIALS, crc, crc_value

NAMES = {"CRC24A": "24A", "CRC24B": "24B", "CRC24C": "24C",
         "CRC16": "16", "CRC11": "11", "CRC6": "6"}


@pytest.mark.parametrize("name", sorted(NAMES))
def test_matches_py3gpp(name):
    rng = random.Random(name)
    for length in (1, 8, 24, 63, 64, 65, 500, 3824):
        bits = [rng.getrandbits(1) for _ in range(length)]
        reference = nrCRCEncode(np.array(bits), NAMES[name])[length:, 0]
        assert crc(bits, name) == list(reference), length


@pytest.mark.parametrize("name", sorted(NAMES))
def test_codeword_has_zero_remainder(name):
    rng = random.Random(name + "zero")
    bits = [rng.getrandbits(1) for _ in range(777)]
    assert crc_value(bits + crc(bits, name), name) == 0


def test_polynomial_lengths():
    assert {name: length for name, (length, _) in POLYNOMIALS.items()} == {
        "CRC24A": 24, "CRC24B": 24, "CRC24C": 24, "CRC16": 16, "CRC11": 11, "CRC6": 6}

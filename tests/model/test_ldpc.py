# ============================================================================
# test_ldpc.py -- LDPC encoder against py3gpp and the parity checks
# ============================================================================

import random

import numpy as np
import pytest
from py3gpp import nrLDPCEncode

from model import ldpc
from model.nr_tables import LIFTING_SIZES


def random_block(bg, zc, seed):
    rng = random.Random(repr(seed))
    return [rng.getrandbits(1) for _ in range(ldpc.info_columns(bg) * zc)]


@pytest.mark.parametrize("bg", (1, 2))
def test_every_lifting_size_satisfies_parity_checks(bg):
    for zc in LIFTING_SIZES:
        c = random_block(bg, zc, (bg, zc))
        codeword = ldpc.encode_full(c, bg, zc)
        assert len(codeword) == (68 if bg == 1 else 52) * zc
        assert codeword[:len(c)] == c
        assert not any(ldpc.syndrome(codeword, bg, zc)), zc


# py3gpp takes the lifting set from Kb rather than from Zc for BG2 blocks of
# 640 bits or less, so those sizes are covered by the parity checks only.
CASES = [(1, zc) for zc in (2, 3, 7, 15, 36, 64, 120, 208, 352, 384)]
CASES += [(2, zc) for zc in (72, 104, 176, 240, 288, 384)]


@pytest.mark.parametrize("bg,zc", CASES)
def test_matches_py3gpp(bg, zc):
    c = random_block(bg, zc, (bg, zc, "py3gpp"))
    reference = nrLDPCEncode(np.array(c).reshape(-1, 1), bg)[:, 0]
    d = ldpc.encode(c, bg, zc)
    assert len(d) == (66 if bg == 1 else 50) * zc
    assert d == list(reference)


def test_rotation_direction():
    zc = 8
    column = 0b00000010
    assert ldpc.rotate(column, 1, zc) == 0b00000001
    assert ldpc.rotate(column, 2, zc) == 0b10000000


def test_graph_number_is_checked():
    with pytest.raises(ValueError):
        ldpc.encode([0] * 220, 0, 10)

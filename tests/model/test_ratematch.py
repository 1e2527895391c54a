# ============================================================================
# test_ratematch.py -- NR and LTE rate matching
# ============================================================================

import random

import numpy as np
import pytest
from py3gpp import nrRateMatchLDPC

from model import ldpc, ratematch, turbo
from model.ratematch import NULL

MODULATIONS = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}

# ----------------------------------------------------------------------------
# NR LDPC
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bg,zc,kprime", [(1, 384, 8000), (1, 64, 1300), (2, 120, 1100), (2, 72, 700)])
def test_nr_matches_py3gpp(bg, zc, kprime):
    rng = random.Random(repr((bg, zc)))
    k = ldpc.info_columns(bg) * zc
    for c_count in (1, 3):
        blocks = []
        for _ in range(c_count):
            c = [rng.getrandbits(1) for _ in range(kprime)] + [0] * (k - kprime)
            blocks.append(ldpc.encode(c, bg, zc))
        marked = np.array(blocks).T
        marked[kprime - 2 * zc:k - 2 * zc, :] = -1
        for rv in range(4):
            for qm, modulation in MODULATIONS.items():
                g = qm * (c_count * rng.randint(200, 3000) + rng.randint(0, c_count - 1))
                reference = nrRateMatchLDPC(marked, g, rv, modulation, 1)
                sizes = ratematch.e_sizes(g, c_count, 1, qm)
                ours = []
                for d, e in zip(blocks, sizes):
                    ours += ratematch.nr_ratematch(d, bg, zc, kprime, e, rv, qm, len(d))
                assert ours == list(reference), (c_count, rv, qm)


def test_nr_k0():
    assert [ratematch.nr_k0(1, 384, 66 * 384, rv) for rv in range(4)] == [0, 6528, 12672, 21504]
    assert [ratematch.nr_k0(2, 36, 50 * 36, rv) for rv in range(4)] == [0, 468, 900, 1548]


def test_nr_lbrm():
    assert ratematch.nr_ncb(2, 320, 2, None) == 16000
    assert ratematch.nr_ncb(2, 320, 2, 8000) == 6000
    assert ratematch.nr_ncb(2, 320, 1, 100000) == 16000
    assert ratematch.nr_k0(2, 320, 6000, 3) == 5120


def test_nr_fillers_skipped_and_wrap():
    zc, kprime, k = 10, 180, 220
    d = list(range(66 * zc))
    buffer = ratematch.nr_circular_buffer(d, zc, kprime, k)
    assert buffer.count(NULL) == k - kprime
    ncb = 500
    valid = [value for value in d[:ncb] if not kprime - 2 * zc <= value < k - 2 * zc]
    output = ratematch.select_bits(buffer, ncb, 150, 2 * len(valid))
    start = valid.index(150)
    assert output == (valid[start:] + valid + valid[:start])[:2 * len(valid)]


@pytest.mark.parametrize("qm", (2, 4, 6, 8, 10))
def test_bit_interleaver(qm):
    e = qm * 37
    out = ratematch.bit_interleave(list(range(e)), qm)
    for j in range(e // qm):
        for i in range(qm):
            assert out[j * qm + i] == i * (e // qm) + j


def test_bit_interleaver_review_example():
    out = ratematch.bit_interleave(list(range(12672)), 2)
    assert out[:4] == [0, 6336, 1, 6337]


def test_e_sizes():
    assert ratematch.e_sizes(72006, 6, 1, 2) == [12000] * 3 + [12002] * 3
    assert ratematch.e_sizes(40000, 3, 2, 4) == [13328, 13336, 13336]
    rng = random.Random("sizes")
    for _ in range(200):
        layers, qm, c = rng.randint(1, 4), rng.choice((2, 4, 6, 8, 10)), rng.randint(1, 30)
        g = layers * qm * rng.randint(c, 5000)
        sizes = ratematch.e_sizes(g, c, layers, qm)
        assert sum(sizes) == g
        assert sizes == sorted(sizes) and sizes[-1] - sizes[0] in (0, layers * qm)


# ----------------------------------------------------------------------------
# LTE turbo
# ----------------------------------------------------------------------------

def test_subblock_interleaver_without_dummies():
    y = list(range(64))
    v0 = ratematch.subblock_interleave(y)
    assert v0[:8] == [0, 32, 16, 48, 8, 40, 24, 56]
    v2 = ratematch.subblock_interleave(y, parity=True)
    assert v2[:6] == [1, 33, 17, 49, 9, 41]
    assert v2[-2:] == [32, 0]


def test_circular_buffer_nulls():
    for k, filler in ((40, 0), (6144, 16), (4352, 24), (512, 7)):
        d0, d1, d2 = (list(range(k + 4)) for _ in range(3))
        w = ratematch.lte_circular_buffer(d0, d1, d2, filler)
        rows = ratematch.subblock_rows(k + 4)
        dummy = 32 * rows - (k + 4)
        assert len(w) == ratematch.lte_kw(k) == 96 * rows
        assert w.count(NULL) == 3 * dummy + 2 * filler
        assert w[:32 * rows] == ratematch.subblock_interleave([NULL] * filler + d0[filler:])
        assert w[32 * rows::2] == ratematch.subblock_interleave([NULL] * filler + d1[filler:])
        assert w[32 * rows + 1::2] == ratematch.subblock_interleave(d2, parity=True)


def test_lte_k0_and_ncb():
    assert [ratematch.lte_k0(6144, 18528, rv) for rv in range(4)] == [386, 5018, 9650, 14282]
    assert ratematch.lte_ncb(6144, 2, 24000) == 12000
    assert ratematch.lte_ncb(6144, 2, 1 << 20) == 18528
    assert [ratematch.lte_k0(6144, 12000, rv) for rv in range(4)] == [386, 3474, 6562, 9650]


def test_lte_selection_skips_nulls_and_wraps():
    rng = random.Random("lte")
    k, filler = 40, 5
    c = [0] * filler + [rng.getrandbits(1) for _ in range(k - filler)]
    d0, d1, d2 = turbo.encode(c)
    w = ratematch.lte_circular_buffer(d0, d1, d2, filler)
    ncb = len(w)
    valid_count = ncb - w.count(NULL)
    k0 = ratematch.lte_k0(k, ncb, 2)
    out = ratematch.lte_ratematch(d0, d1, d2, filler, 3 * valid_count, 2, ncb)
    ordered = [bit for bit in (w[k0:] + w[:k0]) if bit is not NULL]
    assert out == ordered * 3

# ============================================================================
# test_segmentation.py -- NR and LTE code-block segmentation
# ============================================================================

import random

import numpy as np
import pytest
from py3gpp import nrCodeBlockSegmentLDPC, nrCRCEncode, nrDLSCHInfo
from py3gpp.nrDLSCHInfo import getBGNInfo

from model import segmentation
from model.crc import crc_value
from model.lte_tables import TURBO_K

NR_SIZES = (24, 100, 176, 256, 600, 2000, 3824, 3825, 8424, 20000, 49200, 100000)


@pytest.mark.parametrize("a_length", NR_SIZES)
def test_nr_segments_match_py3gpp(a_length):
    rng = random.Random(a_length)
    a = [rng.getrandbits(1) for _ in range(a_length)]
    for bg in (1, 2):
        shape, blocks = segmentation.nr_segment(a, bg)
        crc_name = "24A" if a_length > 3824 else "16"
        b = nrCRCEncode(np.array(a), crc_name)[:, 0]
        reference = nrCodeBlockSegmentLDPC(b, bg)
        assert reference.shape[1] == shape["c"]
        for r, block in enumerate(blocks):
            assert block == [max(int(x), 0) for x in reference[:, r]], (bg, r)


def test_nr_dlsch_info_matches_py3gpp():
    for a_length in NR_SIZES + (292, 293, 1000000):
        for rate in (0.2, 0.5, 0.7, 0.9):
            info = nrDLSCHInfo(a_length, rate)
            bg = getBGNInfo(a_length, rate)["BGN"]
            shape = segmentation.nr_parameters(a_length, bg)
            assert shape["tb_crc"] == "CRC" + info["CRC"]
            ours = (shape["c"], shape["zc"], shape["k"], shape["filler"])
            assert ours == (info["C"], info["Zc"], info["K"], info["F"])


def test_nr_bg2_kb_boundaries():
    expected = {100: (6, 20), 176: (6, 32), 177: (8, 26), 256: (8, 36),
                544: (8, 72), 545: (9, 64), 600: (9, 72), 624: (9, 72), 625: (10, 72)}
    for a_length, (kb, zc) in expected.items():
        shape = segmentation.nr_parameters(a_length, 2)
        assert (shape["kb"], shape["zc"]) == (kb, zc), a_length


def test_nr_code_block_crcs():
    rng = random.Random("cbcrc")
    a = [rng.getrandbits(1) for _ in range(49200)]
    shape, blocks = segmentation.nr_segment(a, 1)
    assert (shape["c"], shape["zc"], shape["kprime"], shape["filler"]) == (6, 384, 8228, 220)
    for block in blocks:
        assert crc_value(block[:shape["kprime"]], "CRC24B") == 0


def test_lte_parameters():
    expected = {
        16:     (1, [40], 0),
        6120:   (1, [6144], 0),
        12200:  (2, [6144, 6144], 16),
        13000:  (3, [4352, 4352, 4416], 24),
        391656: (64, [6144] * 64, 0),
    }
    for a_length, (c, sizes, filler) in expected.items():
        shape = segmentation.lte_parameters(a_length)
        assert (shape["c"], shape["sizes"], shape["filler"]) == (c, sizes, filler), a_length


def test_lte_segmentation_rules():
    for a_length in list(range(16, 7000, 37)) + list(range(7000, 391657, 9973)):
        shape = segmentation.lte_parameters(a_length)
        b_prime = a_length + 24 + shape["c"] * shape["cb_crc"]
        assert all(k in TURBO_K for k in shape["sizes"])
        assert sum(shape["sizes"]) - shape["filler"] == b_prime
        assert 0 <= shape["filler"] < 64
        assert shape["c"] == 1 or shape["k_minus"] == max(k for k in TURBO_K if k < shape["k_plus"])


def test_lte_blocks_carry_data_and_crcs():
    rng = random.Random("lte")
    a = [rng.getrandbits(1) for _ in range(13000)]
    shape, blocks = segmentation.lte_segment(a)
    assert blocks[0][:24] == [0] * 24
    recovered = []
    for r, block in enumerate(blocks):
        assert crc_value(block, "CRC24B") == 0
        recovered += block[24 if r == 0 else 0:-24]
    assert recovered[:13000] == a
    assert crc_value(recovered, "CRC24A") == 0

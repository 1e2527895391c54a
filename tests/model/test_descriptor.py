# ============================================================================
# test_descriptor.py -- descriptor layout and checks
# ============================================================================

import random

from model import descriptor
from model.descriptor import LDPC, POLAR, TURBO, malformed, pack, unpack


def test_field_positions():
    word0, word1 = pack(dict(family=TURBO, tbs=0x12345, bg=1, rv=3, qm=10, layers=4,
                             g=0xABCDEF, lbrm=1, soft=0x654321, rnti=0xBEEF, mask=0x2A))
    assert word0 == (1 | (1 << 1) | (0x12345 << 3) | (1 << 24) | (3 << 25)
                     | (10 << 27) | (4 << 31) | (0xABCDEF << 34))
    assert word1 == (1 << 1) | (0x654321 << 2) | (0xBEEF << 26) | (0x2A << 42)


def test_round_trip():
    rng = random.Random("descriptor")
    for _ in range(200):
        fields = {name: rng.getrandbits(width) for name, _, _, width in descriptor.FIELDS}
        fields["first"], fields["first1"] = 1, 0
        assert unpack(*pack(fields)) == fields


def test_fields_tile_both_words():
    for word in (0, 1):
        covered = 0
        for _, field_word, low, width in descriptor.FIELDS:
            if field_word == word:
                bits = ((1 << width) - 1) << low
                assert not covered & bits
                covered |= bits
        assert covered == (1 << 64) - 1


def test_malformed_rules():
    ldpc = dict(family=LDPC, tbs=500, qm=2, layers=1)
    turbo = dict(family=TURBO, tbs=500, qm=2, layers=1)
    dci = dict(family=POLAR, tbs=40)
    assert not malformed(ldpc) and not malformed(turbo) and not malformed(dci)
    assert malformed(dict(ldpc, family=3))
    assert malformed(dict(ldpc, reserved0=1)) and malformed(dict(ldpc, reserved1=0x8000))
    assert malformed(dict(ldpc, qm=3)) and not malformed(dict(ldpc, qm=10))
    assert malformed(dict(turbo, qm=10))
    assert malformed(dict(ldpc, layers=0)) and malformed(dict(turbo, layers=5))
    assert not malformed(dict(dci, qm=3, layers=0))

# ============================================================================
# test_encoder.py -- transport-block chain and stream model
# ============================================================================

import random
import re
from math import ceil
from pathlib import Path

import numpy as np
from py3gpp import nrCodeBlockSegmentLDPC, nrCRCEncode, nrLDPCEncode, nrRateMatchLDPC

from model import encoder, ratematch
from model.descriptor import LDPC, POLAR, TURBO, pack

MODULATIONS = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}


def random_bits(count, seed):
    rng = random.Random(repr(seed))
    return [rng.getrandbits(1) for _ in range(count)]


def beats(bits, count=None, last=None):
    count = ceil(len(bits) / 64) if count is None else count
    last = count - 1 if last is None else last
    padded = bits + [0] * (64 * count - len(bits))
    return [(encoder.bits_to_int(padded[64 * i:64 * (i + 1)]), int(i == last)) for i in range(count)]


PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "enc_pkg.sv"


def test_job_fields_follow_package():
    text = PACKAGE.read_text()
    body = text[text.index("struct packed"):text.index("} enc_job_t")]
    fields = []
    for width, name in re.findall(r"logic\s*(?:\[(\d+):0\])?\s+(\w+);", body):
        fields.append((name, int(width) + 1 if width else 1))
    assert tuple(fields) == encoder.JOB_FIELDS


# ----------------------------------------------------------------------------
# Transport-block chain
# ----------------------------------------------------------------------------

def test_ldpc_chain_matches_py3gpp():
    # py3gpp has one layer, Qm up to 8 and no LBRM
    cases = [(30000, 1, 2, 0, 40002), (9000, 1, 8, 3, 24000), (2000, 2, 4, 1, 6000),
             (12000, 2, 6, 2, 30006), (8424, 1, 2, 0, 12800)]
    for a_length, bg, qm, rv, g in cases:
        a = random_bits(a_length, (a_length, bg))
        fields = dict(family=LDPC, tbs=a_length, bg=bg - 1, rv=rv, qm=qm, layers=1, g=g)
        output, jobs = encoder.encode_tb(fields, a)
        b = nrCRCEncode(np.array(a), "24A" if a_length > 3824 else "16")[:, 0]
        blocks = nrCodeBlockSegmentLDPC(b, bg)
        coded = nrLDPCEncode(blocks, bg)
        reference = nrRateMatchLDPC(coded, g, rv, MODULATIONS[qm], 1)
        assert output == list(reference), (a_length, bg)
        assert sum(job["e"] for job in jobs) == g


def test_ldpc_jobs():
    fields = dict(family=LDPC, tbs=256, bg=1, rv=2, qm=4, layers=2, g=1208)
    output, jobs = encoder.encode_tb(fields, random_bits(256, "jobs"))
    job = jobs[0]
    assert len(output) == 1208
    assert (job["zc"], job["ils"], job["kb"], job["k"], job["kprime"]) == (36, 4, 8, 360, 272)
    assert (job["ncb"], job["k0"], job["e"], job["qm"], job["bg"]) == (1800, 900, 1208, 4, 1)


def test_turbo_jobs():
    fields = dict(family=TURBO, tbs=13000, rv=1, qm=4, layers=2, g=40000, soft=1 << 20)
    output, jobs = encoder.encode_tb(fields, random_bits(13000, "turbo"), first_slot=6)
    assert len(output) == 40000
    assert [job["k"] for job in jobs] == [4352, 4352, 4416]
    assert [job["filler"] for job in jobs] == [24, 0, 0]
    assert [job["slot"] for job in jobs] == [6, 7, 0]
    assert [job["offset"] for job in jobs] == [0, 13328, 26664]
    assert [(job["first_cb"], job["last_cb"]) for job in jobs] == [(1, 0), (0, 0), (0, 1)]
    assert jobs[0]["k0"] == ratematch.lte_k0(4352, jobs[0]["ncb"], 1)


def test_polar_job():
    fields = dict(family=POLAR, tbs=12, g=100, rnti=0x1234, mask=5)
    output, jobs = encoder.encode_tb(fields, random_bits(12, "dci"))
    assert len(output) == 100
    job = jobs[0]
    names = ("k", "a", "ncb", "k0", "log2n", "mask")
    assert [job[name] for name in names] == [36, 12, 128, 28, 7, 5]
    assert encoder.pack_job(job) >> 141 == POLAR


def test_code_block_rows():
    a = random_bits(49200, "rows")
    fields = dict(family=LDPC, tbs=49200, bg=0, qm=2, layers=1, g=72006)
    blocks = encoder.code_blocks(fields, a)
    rows, job = blocks[5]
    assert len(blocks) == 6 and len(rows) == 22
    assert rows[21] >> (job["kprime"] - 21 * 384) == 0
    turbo_rows, _ = encoder.code_blocks(dict(family=TURBO, tbs=12200, qm=2, layers=1, g=24000,
                                             soft=1 << 20), random_bits(12200, "t"))[0]
    assert len(turbo_rows) == 16 and turbo_rows[0] & 0xFFFF == 0


def test_dropped_tb_has_no_output():
    bad = [dict(family=3, tbs=100), dict(family=LDPC, tbs=20, qm=2, layers=1, g=100),
           dict(family=TURBO, tbs=100, qm=2, layers=1, g=70000),
           dict(family=POLAR, tbs=40, g=64), dict(family=POLAR, tbs=140, g=1000, mask=63)]
    for fields in bad:
        assert encoder.encode_tb(fields, random_bits(fields["tbs"], "bad")) == ([], [])


# ----------------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------------

GOOD = dict(family=LDPC, tbs=300, bg=1, qm=2, layers=1, g=700)


def test_alignment():
    word0, word1 = pack(GOOD)
    pairs, dropped = encoder.align_descriptors([word1, word0, word0, word1, word1, word0])
    assert pairs == [(word0, word1)] and dropped == 1


def test_stream_output_packing():
    a = random_bits(300, "pack")
    result = encoder.run_stream(list(pack(GOOD)), beats(a))
    expected, _ = encoder.encode_tb(GOOD, a)
    assert len(result["beats"]) == 11
    assert [last for _, last in result["beats"]] == [0] * 10 + [1]
    assert result["beats"][-1][0] >> (700 - 640) == 0
    unpacked = [(data >> t) & 1 for data, _ in result["beats"] for t in range(64)]
    assert unpacked[:700] == expected


def test_stream_errors_and_recovery():
    a = random_bits(300, "recover")
    good_beats = beats(a)
    words, stream = [], []

    # Early tlast, missing tlast, unsupported, then a good block
    words += pack(dict(GOOD, tbs=1000))
    stream += beats(random_bits(1000, 1), count=10)
    words += pack(dict(GOOD, tbs=1000))
    stream += beats(random_bits(1000, 2), count=19, last=18)
    words += pack(dict(GOOD, tbs=20))
    stream += beats(random_bits(20, 3))
    words += pack(GOOD)
    stream += good_beats

    result = encoder.run_stream(words, stream)
    assert result["dropped"] == [(0, "length"), (1, "length"), (2, "unsupported")]
    assert len(result["tbs"]) == 1 and result["tbs"][0]["descriptor"] == 3
    alone = encoder.run_stream(list(pack(GOOD)), good_beats)
    assert result["beats"] == alone["beats"]


def test_empty_descriptor_owns_no_payload():
    a = random_bits(300, "empty")
    empty = (dict(GOOD, tbs=0), dict(family=TURBO, tbs=0, qm=2, layers=1, g=120, soft=1 << 20),
             dict(family=POLAR, tbs=0, g=100, rnti=1, mask=1))
    for fields in empty:
        words = list(pack(fields)) + list(pack(GOOD))
        result = encoder.run_stream(words, beats(a))
        assert result["dropped"] == [(0, "unsupported")]
        assert len(result["tbs"]) == 1 and result["tbs"][0]["descriptor"] == 1
        assert result["beats"] == encoder.run_stream(list(pack(GOOD)), beats(a))["beats"]


def test_e_above_limit_in_every_code_block():
    # E of 2**17 and more per code block, where 17 bits of the product would wrap
    large = (dict(family=LDPC, tbs=15848, bg=0, qm=4, layers=2, g=266144),
             dict(family=LDPC, tbs=33000, bg=1, qm=8, layers=4, g=9 * 140000),
             dict(family=LDPC, tbs=184000, bg=0, qm=4, layers=2, g=22 * 150000))
    for fields in large:
        sizes = ratematch.e_sizes(fields["g"], encoder.code_block_count(fields), fields["layers"], fields["qm"])
        assert len(sizes) in (2, 9, 22) and min(sizes) >= 1 << 17
        assert encoder.check(fields) == "unsupported"


def test_early_tlast_around_code_block_7():
    # Payload bits of code blocks 0 to 7: 8 x (3627 - 24) for LDPC BG2, and
    # 7 x 5568 + 5632 less eight CRC24B for turbo, which has no fillers
    large = ((dict(family=LDPC, tbs=36000, bg=1, qm=2, layers=1, g=2000), 28824),
             (dict(family=TURBO, tbs=50000, qm=2, layers=1, g=1800, soft=1 << 20), 44416))
    for fields, held in large:
        a = random_bits(fields["tbs"], fields["family"])
        shortest = ceil(held / 64)
        for count, completed in ((shortest - 1, False), (shortest, True)):
            result = encoder.run_stream(list(pack(fields)), beats(a, count=count))
            assert result["dropped"] == [(0, "length")]
            assert bool(result["tbs"]) == completed, (fields["family"], count)

# ============================================================================
# gen_cases.py -- bench vectors for every top-level case
# ============================================================================

import argparse
import filecmp
import itertools
import random
import shutil
import sys
import tempfile
from math import ceil
from pathlib import Path

from model import polar, ratematch, segmentation
from model.descriptor import LDPC, POLAR, TURBO, pack, unpack
from model.encoder import (BEAT_BITS, DCI_MAX_A, DCI_MAX_E, DCI_MIN_A, LDPC_MIN_A, MAX_E,
                           TURBO_MIN_A, bits_to_int, check, run_stream)

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"

MASK_DATA   = 0x0040
MASK_COMMIT = 0x0080
MASK_WORDS  = 16
MASK_BITS   = 512
PAIR_BIT    = 8
SOFT_LARGE  = 1 << 20
TURBO_K_MAX = 6144

# Largest G of one code block at Qm = 2 and one layer
LARGEST_G   = MAX_E - MAX_E % 2

# ----------------------------------------------------------------------------
# Case construction
# ----------------------------------------------------------------------------

def new_case(name):
    return {
        "name": name, "random": random.Random(name), "words": [], "beats": [],
        "regs": [], "masks": {}, "mask_rows": {}, "next_row": 1, "used_rows": set(),
        "expected": [], "noise": True,
    }


def payload_beats(case, a, beats=None, last=None):
    count = ceil(len(a) / BEAT_BITS) if beats is None else beats
    last = count - 1 if last is None else last
    bits = list(a) + [0] * (count * BEAT_BITS - len(a))
    result = []
    for index in range(count):
        data = bits_to_int(bits[index * BEAT_BITS:(index + 1) * BEAT_BITS])

        # Bits past A carry noise, since the front end must ignore them
        used = len(a) - index * BEAT_BITS
        if case["noise"] and used < BEAT_BITS:
            noise = case["random"].getrandbits(BEAT_BITS)
            data |= noise & ~((1 << max(used, 0)) - 1) & ((1 << BEAT_BITS) - 1)
        result.append((data, int(index == last)))
    return result


def add_tb(case, fields, expect=None, beats=None, last=None):
    word0, word1 = pack(fields)
    case["words"] += [word0, word1]
    a = [case["random"].getrandbits(1) for _ in range(fields["tbs"])]
    case["beats"] += payload_beats(case, a, beats, last)
    case["expected"].append(expect)
    assert check(fields) == (expect if expect != "length" else None), fields


def add_ldpc(case, a, bg, g, rv=0, qm=2, layers=1, soft=0, lbrm=0):
    add_tb(case, dict(family=LDPC, tbs=a, bg=bg - 1, rv=rv, qm=qm, layers=layers,
                      g=g, lbrm=lbrm, soft=soft))


def add_turbo(case, a, g, rv=0, qm=2, layers=1, soft=SOFT_LARGE):
    add_tb(case, dict(family=TURBO, tbs=a, rv=rv, qm=qm, layers=layers, g=g, soft=soft))


def load_mask(case, row, frozen):
    size = len(frozen)

    # Bits above N are written as frozen
    value = (1 << MASK_BITS) - 1
    for index, bit in enumerate(frozen):
        if not bit:
            value &= ~(1 << index)
    for word in range(MASK_WORDS):
        case["regs"].append((MASK_DATA + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF))
    pair = size == MASK_BITS
    case["regs"].append((MASK_COMMIT, row | (int(pair) << PAIR_BIT)))
    case["masks"][row] = frozen


def mask_row(case, k, e, row=None):
    key = (k, e)
    if key not in case["mask_rows"]:
        n, frozen = polar.frozen_set(k, e)
        rows = 2 if n == polar.N_MAX else 1

        # Rows are spaced apart so that a wrong row index reads another mask
        if row is None:
            row = case["next_row"]
            case["next_row"] += rows + 2
        taken = set(range(row, row + rows))
        assert row + rows <= 64 and not taken & case["used_rows"]
        case["used_rows"] |= taken
        load_mask(case, row, frozen)
        case["mask_rows"][key] = row
    return case["mask_rows"][key]


def add_dci(case, a, e, rnti, row=None):
    mask = mask_row(case, a + polar.CRC_LENGTH, e, row)
    add_tb(case, dict(family=POLAR, tbs=a, g=e, rnti=rnti, mask=mask))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_smoke():
    case = new_case("smoke")
    case["noise"] = False
    add_ldpc(case, 256, 2, 1200)
    add_turbo(case, 16, 132)
    add_dci(case, 12, 56, 0x0001)

    # Blocks of two beats, which the output stage holds whole
    add_ldpc(case, 100, 2, 100)
    add_turbo(case, 100, 120, soft=1000)
    return case


def case_ldpc_bg1():
    case = new_case("ldpc_bg1")
    add_ldpc(case, 49200, 1, 2 * (6 * 6000 + 3))

    # Eight code blocks with a turbo block queued behind them
    add_ldpc(case, 66868, 1, 8 * 4000)
    add_turbo(case, 6120, 12000, soft=20000)

    # Nine, ten and 14 code blocks, more than the buffer's eight slots
    add_ldpc(case, 75792, 1, 9 * 4000)
    add_ldpc(case, 84216, 1, 10 * 4000)
    add_ldpc(case, 117912, 1, 14 * 4000)

    # One small code block at Qm of 6 to 10, with Ncb of 528 to 1980
    for a, g, rv, qm, layers in ((628, 11964, 0, 6, 2), (628, 5994, 0, 6, 3), (200, 6024, 0, 6, 4),
                                 (150, 6008, 0, 8, 1), (230, 6024, 2, 8, 3), (230, 6010, 2, 10, 1),
                                 (230, 6020, 0, 10, 2), (230, 6040, 0, 10, 4)):
        add_ldpc(case, a, 1, g, rv=rv, qm=qm, layers=layers)
    return case


def case_ldpc_bg2():
    case = new_case("ldpc_bg2")

    # Kb of 6, 8, 9 and 10
    for a, g in ((100, 1400), (256, 1200), (600, 1500), (2000, 4002)):
        for rv in range(4):
            add_ldpc(case, a, 2, g, rv=rv)

    # Two code blocks, Ncb limited to 6000 by TBS_LBRM
    add_ldpc(case, 6000, 2, 2 * 7001, rv=3, soft=8000, lbrm=1)
    return case


def case_nr_qm():
    case = new_case("nr_qm")
    for qm in (2, 4, 6, 8, 10):
        for layers in range(1, 5):
            symbols = 2 * (3000 // (qm * layers)) + 1
            if (qm + layers) % 2:
                add_ldpc(case, 9000, 1, qm * layers * symbols, rv=layers - 1, qm=qm, layers=layers)
            else:
                add_ldpc(case, 1500, 2, qm * layers * symbols, rv=layers - 1, qm=qm, layers=layers)

    # Qm 10 at rv 2, where rows 0 and 8 often want the read port together
    add_ldpc(case, 976, 1, 3080, rv=2, qm=10)
    add_ldpc(case, 2912, 2, 10310, rv=2, qm=10, lbrm=1, soft=4956)

    # Single code blocks with Ncb of 400 to 4000 bits, given by word 0 with
    # word 1 zero, where each pass over Ncb is cut at the fillers and the wrap
    rng = case["random"]
    for word0 in (0x0000_CAA8_9700_00E1, 0x0000_FFE0_C500_00D9, 0x0000_FFF1_1500_0101,
                  0x0000_FFF1_9300_00E9, 0x0000_FFC1_4700_0109, 0x0000_FFE2_1700_01D1,
                  0x0001_0022_3700_06A9, 0x0000_6402_5700_10E9):
        fields = {name: value for name, value in unpack(word0, 0).items() if value}
        assert pack(fields) == (word0, 0)
        add_tb(case, fields)

    # Random single code blocks, half with Ncb below 1000. A ranges give Ncb
    # of 462 to 3960 for BG1 and 400 to 4000 for BG2.
    ranges = {(1, 0): (117, 314), (1, 1): (315, 1216), (2, 0): (27, 92), (2, 1): (93, 784)}
    drawn = set()
    for index in range(48):
        bg = 1 + index % 2
        a = rng.randint(*ranges[bg, index // 2 % 2])
        rv = index // 4 % 4
        qm = rng.choice((2, 4, 6, 8, 10))
        layers = rng.randint(1, 4)
        symbols = rng.randint(200, 700) * BEAT_BITS // (qm * layers)
        add_ldpc(case, a, bg, symbols * qm * layers, rv=rv, qm=qm, layers=layers)
        drawn |= {("bg", bg), ("rv", rv), ("qm", qm), ("layers", layers)}
    assert len(drawn) == 2 + 4 + 5 + 4
    return case


def case_turbo():
    case = new_case("turbo")

    # K = 40 at every redundancy version
    add_turbo(case, 16, 200, rv=0, qm=2)
    add_turbo(case, 16, 132, rv=1, qm=4)
    add_turbo(case, 16, 120, rv=2, qm=6, layers=2)
    add_turbo(case, 16, 160, rv=3, qm=8)

    # Two blocks of K = 6144 with 16 fillers
    add_turbo(case, 12200, 2 * (2 * 7000 + 1), rv=0, qm=2)
    add_turbo(case, 12200, 8 * (2 * 1500 + 1), rv=1, qm=4, layers=2)
    add_turbo(case, 12200, 18 * (2 * 700 + 1), rv=2, qm=6, layers=3)
    add_turbo(case, 12200, 32 * (2 * 400 + 1), rv=3, qm=8, layers=4)

    # K- and K+ blocks with 24 fillers
    add_turbo(case, 13000, 12 * (3 * 600 + 2), rv=0, qm=6, layers=2)

    # N_IR limits Ncb to 12000 of Kw = 18528
    add_turbo(case, 12200, 2 * (2 * 6000 + 1), rv=2, qm=2, soft=24000)

    # One code block read while its half fills: rv 3 and 2 with the whole
    # circular buffer, and rv 1 with Ncb limited by N_IR
    add_turbo(case, 3816, 63978, rv=3, soft=11616)
    add_turbo(case, 3041, 7808, rv=2, qm=4)
    add_turbo(case, 2237, 8224, rv=2, qm=8)
    add_turbo(case, 1999, 10200, rv=1, qm=8, soft=5216)
    add_turbo(case, 1914, 9568, rv=1, qm=4, layers=2, soft=5511)

    # K = 6144 with Ncb limited by N_IR at rv 2 and 3, given by their words:
    # seven code blocks with N_IR = 114,192 (LTE category 4), then four
    # single code blocks
    for word0, word1 in ((0x0004_2E00_9605_3A03, 0x0000_0000_0006_F840),
                         (0x0000_D482_1600_BEEB, 0x0000_0000_0000_EC84),
                         (0x0001_0922_1600_BE03, 0x0000_0000_0001_0FEC),
                         (0x0002_73A0_A400_BDAB, 0x0000_0000_0000_E01C),
                         (0x0001_DC41_3400_BE23, 0x0000_0000_0000_D788)):
        fields = {name: value for name, value in unpack(word0, word1).items() if value}
        assert pack(fields) == (word0, word1) and n_ir_limited(fields), fields
        add_tb(case, fields)

    # Random blocks of one to eight code blocks, each count at least once,
    # with A where every code block has K = 6144, Ncb of 12,288 to Kw - 1
    # and E of 8,000 to 16,000
    rng = case["random"]
    counts = list(range(1, 9)) + [rng.randint(1, 8) for _ in range(4)]
    rng.shuffle(counts)
    drawn = set()
    for index, c in enumerate(counts):
        a = rng.randint(6057, 6120) if c == 1 else rng.randint(6120 * c - 87, 6120 * c - 24)
        ncb = rng.randint(2 * TURBO_K_MAX, ratematch.lte_kw(TURBO_K_MAX) - 1)
        qm = rng.choice((2, 4, 6, 8))
        layers = rng.randint(1, 4)
        symbols = c * (rng.randint(8000, 16000) // (qm * layers)) + rng.randrange(c)
        fields = dict(family=TURBO, tbs=a, rv=2 + index % 2, qm=qm, layers=layers,
                      g=symbols * qm * layers, soft=c * ncb + rng.randrange(c))
        assert n_ir_limited(fields), fields
        add_tb(case, fields)
        drawn |= {("qm", qm), ("layers", layers)}
    assert len(drawn) == 4 + 4
    return case


def n_ir_limited(fields):
    shape = segmentation.lte_parameters(fields["tbs"])
    ncb = ratematch.lte_ncb(TURBO_K_MAX, shape["c"], fields["soft"])
    return set(shape["sizes"]) == {TURBO_K_MAX} and ncb < ratematch.lte_kw(TURBO_K_MAX)


def case_polar():
    case = new_case("polar")
    configurations = (
        (12,   50, 0x0001),
        (14,   70, 0xFFFF),
        (12,  100, 0x1234),
        (56,  120, 0xBEEF),
        (40,  140, 0x4321),
        (140, 200, 0xC0DE),
        (36,  200, 0x0F0F),
        (20,  150, 0x8001),
        (76,  280, 0x5A5A),
        (140, 1000, 0xA5A5),
        (76,  400, 0x7777),
        (76,  300, 0x3333),
        (140, 360, 0x1111),
        (12,  100, 0x5555),
        (140, 8192, 0x0002),
    )
    for a, e, rnti in configurations:
        add_dci(case, a, e, rnti)

    # Pair in the two top rows of the table
    add_dci(case, 100, 700, 0x6A6A, row=62)
    return case


# Smallest A and G of each family, so that its output ends as early as
# possible
def add_shortest(case, family):
    if family == LDPC:
        add_ldpc(case, LDPC_MIN_A, 2, 2)
    elif family == TURBO:
        add_turbo(case, TURBO_MIN_A, 2)
    else:
        add_dci(case, DCI_MIN_A, DCI_MIN_A + polar.CRC_LENGTH + 1, 0x0101)


def case_family_change():
    case = new_case("family_change")

    # One code block of the largest K with the largest E: BG1 K = 8448 with
    # Zc = 384, turbo K = 6144, and a DCI with N = 512
    def largest(family, rv, g=LARGEST_G, soft=SOFT_LARGE):
        if family == LDPC:
            add_ldpc(case, 8424, 1, g, rv=rv)
        elif family == TURBO:
            add_turbo(case, 6120, g, rv=rv, soft=soft)
        else:
            add_dci(case, DCI_MAX_A, DCI_MAX_E, 0x0202)

    # Every ordered pair, at each redundancy version of the second block.
    # A DCI has no redundancy version.
    changes = [(before, after) for after in (TURBO, LDPC, POLAR)
               for before in (LDPC, TURBO, POLAR) if before != after]
    for rv in range(4):
        for before, after in changes:
            if after != POLAR or rv == 0:
                add_shortest(case, before)
                largest(after, rv)

    # Turbo K = 6144 with N_IR below Kw = 18,528 after LDPC and after a DCI:
    # Ncb of 18,400 and 12,000 at every redundancy version, and at rv 2 Ncb
    # of Kw - 1 and 17,403, and N_IR of exactly Kw
    kw = ratematch.lte_kw(TURBO_K_MAX)
    limited = [(rv, soft) for soft in (18400, 12000) for rv in range(4)]
    limited += [(2, kw - 1), (2, 17403), (2, kw)]
    for rv, soft in limited:
        for before in (LDPC, POLAR):
            add_shortest(case, before)
            largest(TURBO, rv, soft=soft)

    # Turbo blocks of one code block just below K = 6144, without fillers,
    # whose read start is not the one of K = 6144. At rv 2 one has N_IR
    # below Kw as well.
    for k in (5696, 5824, 6016, 6080):
        for rv in range(4):
            for before in (LDPC, POLAR):
                add_shortest(case, before)
                add_turbo(case, k - 24, LARGEST_G, rv=rv)
    for before in (LDPC, POLAR):
        add_shortest(case, before)
        add_turbo(case, 6016 - 24, LARGEST_G, rv=2, soft=16794)

    # Turbo K = 6144 with the smallest E, after and before another family
    for before, rv in ((LDPC, 0), (POLAR, 2)):
        add_shortest(case, before)
        largest(TURBO, rv, g=2)
    for after in (LDPC, POLAR):
        largest(TURBO, 3, g=2)
        largest(after, 0)
    return case


def case_family_change_multi():
    case = new_case("family_change_multi")
    kw = ratematch.lte_kw(TURBO_K_MAX)

    # Second blocks of several code blocks with E = 12,800, after each other
    # family at every redundancy version: eight turbo code blocks of K = 6144
    # with N_IR of 8 Kw, 139,224 (Ncb 17,403) and 114,192 (LTE category 4,
    # Ncb 14,274), four with N_IR of 4 Kw and 69,612 (Ncb 17,403), and eight
    # LDPC BG1 code blocks of K = 8448
    several = ((TURBO, 48936, 8, (8 * kw, 139224, 114192)),
               (TURBO, 24456, 4, (4 * kw, 69612)),
               (LDPC, 67368, 8, (0,)))
    for rv in range(4):
        for after, a, blocks, buffers in several:
            for before in (LDPC, TURBO, POLAR):
                for soft in buffers:
                    if before == after:
                        continue
                    add_shortest(case, before)
                    if after == TURBO:
                        add_turbo(case, a, blocks * 12800, rv=rv, soft=soft)
                    else:
                        add_ldpc(case, a, 1, blocks * 12800, rv=rv)

    # Pairs of one family, for comparison
    add_shortest(case, LDPC)
    add_ldpc(case, 67368, 1, 8 * 12800)
    add_shortest(case, TURBO)
    add_turbo(case, 48936, 8 * 12800, soft=8 * kw)
    return case


def case_errors():
    case = new_case("errors")
    good = itertools.cycle((
        lambda: add_ldpc(case, 500, 2, 1000),
        lambda: add_turbo(case, 200, 700, rv=1),
        lambda: add_dci(case, 30, 120, 0x2222),
    ))

    def follow():
        next(good)()

    def bad(fields, expect):
        add_tb(case, fields, expect=expect)
        follow()

    ldpc = dict(family=LDPC, tbs=500, bg=1, qm=2, layers=1, g=1000)
    turbo = dict(family=TURBO, tbs=200, qm=2, layers=1, g=700, soft=SOFT_LARGE)
    dci = dict(family=POLAR, tbs=30, g=120, rnti=0x2222, mask=1)
    follow()

    # Unmarked word, then a word 0 followed by another word 0
    case["words"].append(pack(ldpc)[1] | (0x5A << 26))
    follow()
    case["words"].append(pack(turbo)[0])
    follow()

    # Malformed
    bad(dict(ldpc, family=3), "malformed")
    bad(dict(ldpc, reserved0=0x20), "malformed")
    bad(dict(turbo, reserved1=0x8000), "malformed")
    bad(dict(ldpc, qm=3), "malformed")
    bad(dict(turbo, qm=10), "malformed")
    bad(dict(ldpc, layers=0), "malformed")
    bad(dict(turbo, layers=5), "malformed")

    # Unsupported
    bad(dict(ldpc, tbs=20), "unsupported")
    bad(dict(ldpc, g=1001), "unsupported")
    bad(dict(ldpc, tbs=9000, g=2), "unsupported")
    bad(dict(turbo, tbs=15), "unsupported")
    bad(dict(turbo, g=70000), "unsupported")
    bad(dict(dci, tbs=11), "unsupported")
    bad(dict(dci, g=54), "unsupported")
    bad(dict(dci, g=8193), "unsupported")

    # E of 2**17 and more in every code block, for two, nine and 22 code blocks
    bad(dict(ldpc, tbs=15848, bg=0, qm=4, layers=2, g=266144), "unsupported")
    bad(dict(ldpc, tbs=33000, qm=8, layers=4, g=9 * 140000), "unsupported")
    bad(dict(ldpc, tbs=184000, bg=0, qm=4, layers=2, g=22 * 150000), "unsupported")

    # A = 0 in each family, with no payload beat
    bad(dict(ldpc, tbs=0, bg=0, g=100), "unsupported")
    bad(dict(turbo, tbs=0, g=120), "unsupported")
    bad(dict(dci, tbs=0, g=100), "unsupported")

    # Short and long payloads
    add_tb(case, dict(ldpc, tbs=1000), expect="length", beats=10)
    follow()
    add_tb(case, dict(ldpc, tbs=1000), expect="length", beats=19, last=18)
    follow()
    add_tb(case, dict(turbo), expect="length", beats=5, last=4)
    follow()
    row = mask_row(case, 100 + polar.CRC_LENGTH, 200)
    add_tb(case, dict(dci, tbs=100, g=200, mask=row), expect="length", beats=1)
    follow()

    # Blocks of more than eight code blocks are completed: the early tlast
    # comes after code block 7's payload, and the long payload is cut
    add_tb(case, dict(ldpc, tbs=36000, g=2000), expect="length", beats=500)
    follow()
    add_tb(case, dict(turbo, tbs=50000, g=1800), expect="length", beats=785, last=784)
    follow()

    # The same blocks are dropped when the early tlast ends the payload
    # at most one beat before the last payload bit of code block 7
    add_tb(case, dict(ldpc, tbs=36000, g=2000), expect="length", beats=450)
    follow()
    add_tb(case, dict(turbo, tbs=50000, g=1800), expect="length", beats=693)
    follow()
    return case


def case_workload():
    case = new_case("workload")
    rng = case["random"]
    dci_configurations = ((12, 50), (40, 140), (140, 200), (76, 400), (140, 1000), (100, 700))
    target = 20000
    produced = 0
    previous = None
    while produced < target:
        family = rng.choice([f for f in (LDPC, LDPC, TURBO, TURBO, POLAR) if f != previous])
        previous = family
        if family == POLAR:
            a, e = rng.choice(dci_configurations)
            add_dci(case, a, e, rng.getrandbits(16))
            produced += ceil(e / BEAT_BITS)
            continue

        qm = rng.choice((2, 4, 6, 8, 10) if family == LDPC else (2, 4, 6, 8))
        layers = rng.randint(1, 4)
        a = rng.choice((rng.randint(24, 3000), rng.randint(3000, 40000)))
        rate = rng.uniform(0.3, 0.9)
        symbols = max(ceil(a / rate / (qm * layers)), 8)
        fields = dict(family=family, tbs=a, rv=rng.randint(0, 3), qm=qm,
                      layers=layers, g=symbols * qm * layers)
        if family == LDPC:
            fields["bg"] = rng.randint(0, 1)

            # Keep to sizes where the code blocks divide B exactly, as the TBS tables do
            shape = segmentation.nr_parameters(a, fields["bg"] + 1)
            if shape["b"] % shape["c"]:
                continue
        else:
            fields["soft"] = SOFT_LARGE
        if check(fields):
            continue
        add_tb(case, fields)
        produced += ceil(fields["g"] / BEAT_BITS)
    return case


CASE_BUILDERS = (
    case_smoke, case_ldpc_bg1, case_ldpc_bg2, case_nr_qm, case_turbo,
    case_polar, case_family_change, case_family_change_multi, case_errors, case_workload,
)

# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, case):
    result = run_stream(case["words"], case["beats"], case["masks"])

    # The stream model must drop exactly the descriptors built to fail
    dropped = {index: error for index, error in result["dropped"]}
    expected = {index: error for index, error in enumerate(case["expected"]) if error}
    assert dropped == expected, (case["name"], dropped, expected)

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "desc.hex", case["words"], 16)
    write_lines(folder / "pld.hex", [(last << 64) | data for data, last in case["beats"]], 17)
    write_lines(folder / "out.hex", [(last << 64) | data for data, last in result["beats"]], 17)
    regs = [(address << 32) | data for address, data in case["regs"]]
    write_lines(folder / "regs.hex", regs or [0], 13)
    write_lines(folder / "count.hex", [len(case["words"]), len(case["beats"]), len(result["beats"]),
                                       len(case["regs"]), len(result["dropped"]) + result["misaligned"]], 8)
    write_lines(folder / "blocks.hex",
                [(block["tb"] << 68) | (block["family"] << 64) | (block["offset"] << 40) | (block["e"] << 16)
                 | block["ncb"] for block in result["blocks"]], 21)
    write_lines(folder / "tbs.hex",
                [(tb["family"] << 48) | (tb["first_beat"] << 24) | tb["beats"]
                 for tb in result["tbs"]], 13)
    return result


def generate(root):
    summary = []
    for builder in CASE_BUILDERS:
        case = builder()
        result = write_case(root / case["name"], case)
        summary.append((case["name"], len(result["tbs"]), len(result["blocks"]), len(result["beats"])))
    return summary


def differences(generated, existing):
    names = {path.name for path in generated.iterdir()}
    present = {path.name for path in existing.iterdir() if path.is_dir()} if existing.exists() else set()
    problems = [f"{name}: missing" for name in sorted(names - present)]
    problems += [f"{name}: not generated" for name in sorted(present - names)]
    for name in sorted(names & present):
        comparison = filecmp.dircmp(generated / name, existing / name)
        for file in comparison.left_only + comparison.right_only:
            problems.append(f"{name}/{file}: present on one side only")
        _, mismatch, errors = filecmp.cmpfiles(generated / name, existing / name,
                                               comparison.common_files, shallow=False)
        problems += [f"{name}/{file}: differs" for file in mismatch + errors]
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch))
            problems = differences(Path(scratch), arguments.out)
        for problem in problems:
            print(problem)
        print(f"cases {'differ' if problems else 'match'}: {arguments.out}")
        return 1 if problems else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for folder in arguments.out.iterdir():
        if folder.is_dir():
            shutil.rmtree(folder)
    for name, tbs, blocks, beats in generate(arguments.out):
        print(f"{name:20s} {tbs:4d} TBs {blocks:5d} code blocks {beats:6d} output beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())

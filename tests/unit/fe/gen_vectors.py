# ============================================================================
# gen_vectors.py -- front-end unit test vectors from the model
# ============================================================================

import argparse
import os
import random
from math import ceil

from model import descriptor, segmentation
from model.descriptor import LDPC, POLAR, TURBO
from model.encoder import (align_descriptors, beats_to_bits, check, code_block_count,
                           code_blocks, pack_job, skip_to_last)

BEAT_BITS = 64
ERROR_CODES = {"malformed": 1, "unsupported": 2, "length": 4}
CB_SLOTS = 8

# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------

def choose_g(c, layers, qm, symbols_per_block, spread):
    per_symbol = layers * qm
    return per_symbol * (c * symbols_per_block + spread % c)


def ldpc(a, bg=1, rv=0, qm=2, layers=1, symbols=600, spread=1, lbrm=0, tbs_lbrm=0):
    c = segmentation.nr_parameters(a, 2 if bg else 1)["c"]
    return {"family": LDPC, "tbs": a, "bg": bg, "rv": rv, "qm": qm, "layers": layers,
            "g": choose_g(c, layers, qm, symbols, spread), "lbrm": lbrm, "soft": tbs_lbrm}


def turbo(a, rv=0, qm=2, layers=1, symbols=600, spread=1, n_ir=1 << 23):
    c = segmentation.lte_parameters(a)["c"]
    return {"family": TURBO, "tbs": a, "rv": rv, "qm": qm, "layers": layers,
            "g": choose_g(c, layers, qm, symbols, spread), "soft": n_ir}


def polar(a, e, rnti=0x1234, mask=0):
    return {"family": POLAR, "tbs": a, "g": e, "rnti": rnti, "mask": mask}


# ----------------------------------------------------------------------------
# Stream building
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.words = []
        self.beats = []
        self.reset_words = 0
        self.reset_beats = 0

    def tb(self, fields, beat_change=0):
        self.words += list(descriptor.pack(fields))
        beats = max(1, ceil(fields["tbs"] / BEAT_BITS) + beat_change) if fields["tbs"] else 0

        # Bits above A in the last beat are random and must be ignored
        for index in range(beats):
            self.beats.append((self.random.getrandbits(BEAT_BITS), int(index == beats - 1)))


def slot_payload_bits(fields):
    # Payload bits that fill the first eight code blocks, whose jobs leave
    # before the rest of the payload has arrived
    if fields["family"] == LDPC:
        shape = segmentation.nr_parameters(fields["tbs"], 2 if fields["bg"] else 1)
        return CB_SLOTS * shape["data"]
    shape = segmentation.lte_parameters(fields["tbs"])
    return sum(k - shape["cb_crc"] for k in shape["sizes"][:CB_SLOTS]) - shape["filler"]


def length_outcome(fields, taken, needed):
    # A transport block of more than eight code blocks is completed after
    # a length error when its payload reaches past the first eight blocks.
    # Missing beats are zero. Returns the beats to encode, or None to drop.
    if code_block_count(fields) <= CB_SLOTS:
        return None
    if not taken[-1][1]:
        return taken
    if BEAT_BITS * len(taken) < slot_payload_bits(fields):
        return None
    return taken + [(0, 0)] * (needed - len(taken))


def expected(stream):
    words = stream.words[stream.reset_words:]
    pairs, misaligned = align_descriptors(words)
    jobs, rows, errors = [], [], []
    position = 0
    slot = 0
    beats = stream.beats[stream.reset_beats:]
    for word0, word1 in pairs:
        fields = descriptor.unpack(word0, word1)
        error = check(fields)
        if error:
            # A descriptor with A = 0 owns no payload beat
            if fields["tbs"]:
                position = skip_to_last(beats, position)
            errors.append(ERROR_CODES[error])
            continue
        needed = ceil(fields["tbs"] / BEAT_BITS)
        taken = []
        while len(taken) < needed and position < len(beats):
            taken.append(beats[position])
            position += 1
            if taken[-1][1]:
                break
        if len(taken) < needed or not taken[-1][1]:
            if not taken[-1][1]:
                position = skip_to_last(beats, position)
            errors.append(ERROR_CODES["length"])
            taken = length_outcome(fields, taken, needed)
            if taken is None:
                continue
        a = beats_to_bits(taken, fields["tbs"])
        blocks = code_blocks(fields, a, slot)
        for block_rows, job in blocks:
            jobs.append(job)
            rows.append(block_rows)
        slot = (slot + len(blocks)) % 8
    return jobs, rows, errors, misaligned


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_ldpc_bg1(s):
    s.tb(ldpc(8000, bg=0, rv=0))
    s.tb(ldpc(3000, bg=0, rv=1, qm=4, layers=2))
    s.tb(ldpc(3824, bg=0, rv=2, qm=6))
    s.tb(ldpc(8424, bg=0, rv=3, qm=8, layers=3, spread=2))
    s.tb(ldpc(30000, bg=0, rv=0, qm=10, layers=4, symbols=400, spread=3))
    s.tb(ldpc(8448 * 6 - 200, bg=0, rv=2, qm=2, symbols=6000, spread=5))
    s.tb(ldpc(24, bg=0))
    s.tb(ldpc(100, bg=0, rv=3))


def case_ldpc_bg2(s):
    for a, rv in ((24, 0), (176, 1), (256, 2), (300, 3), (544, 0), (560, 1), (624, 2),
                  (1000, 3), (3824, 0), (3840, 1), (5000, 2), (20000, 3)):
        s.tb(ldpc(a, bg=1, rv=rv, qm=(2, 4, 6, 8, 10)[a % 5], layers=1 + a % 4,
                  symbols=300, spread=a))
    s.tb(ldpc(8000, bg=0, rv=1, lbrm=1, tbs_lbrm=9000))
    s.tb(ldpc(12000, bg=1, rv=3, lbrm=1, tbs_lbrm=20000))
    s.tb(ldpc(256, bg=1, rv=2, lbrm=1, tbs_lbrm=256))


def case_ldpc_many(s):
    s.tb(ldpc(3816 * 10 - 24, bg=1, rv=1, symbols=200))
    s.tb(ldpc(100000, bg=0, rv=0, symbols=100, spread=7))
    s.tb(ldpc(40, bg=1))


def case_turbo(s):
    s.tb(turbo(16, rv=0))
    s.tb(turbo(40, rv=1, qm=4))
    s.tb(turbo(6120, rv=2, qm=6, layers=2))
    s.tb(turbo(6121, rv=3, qm=8))
    s.tb(turbo(12200, rv=2, qm=4, spread=1))
    s.tb(turbo(12216, rv=1))
    s.tb(turbo(20000, rv=0, qm=2, layers=4, spread=3))
    s.tb(turbo(20000, rv=1, qm=4, n_ir=30000))
    s.tb(turbo(50000, rv=2, qm=6, layers=3, n_ir=100000, spread=5))
    s.tb(turbo(1000, rv=3, n_ir=2000))
    s.tb(turbo(3000, rv=2, symbols=1500))
    s.tb(turbo(6120, rv=1, n_ir=10000))
    s.tb(turbo(3000, rv=3, n_ir=2000))
    s.tb(turbo(30000, rv=1, n_ir=24000, qm=6, layers=2))


def case_polar(s):
    for a, e, mask in ((12, 40, 0), (20, 100, 5), (40, 200, 7), (64, 90, 1), (100, 400, 2),
                       (140, 170, 3), (140, 600, 62), (80, 8192, 9), (30, 1200, 63)):
        s.tb(polar(a, e, rnti=0x1000 + a, mask=mask))


def case_errors(s):
    good = turbo(200, rv=1)
    # Malformed
    s.tb({**ldpc(500), "family": 3})
    s.tb(good)
    s.tb({**ldpc(500), "reserved0": 5})
    s.tb(ldpc(600, bg=1))
    s.tb({**polar(20, 100), "reserved1": 1})
    s.tb(polar(20, 100))
    s.tb({**ldpc(500), "qm": 3})
    s.tb(good)
    s.tb({**turbo(500), "qm": 10})
    s.tb(good)
    s.tb({**turbo(500), "layers": 0})
    s.tb(good)
    s.tb({**ldpc(500), "layers": 5})
    s.tb(good)
    # Unsupported
    s.tb(ldpc(20, bg=1))
    s.tb(good)
    s.tb(turbo(400000))
    s.tb(good)
    s.tb({**ldpc(500), "g": 1001})
    s.tb(good)
    s.tb({**turbo(20000), "g": 2})
    s.tb(good)
    s.tb(ldpc(1000, symbols=40000))
    s.tb(good)
    s.tb(polar(20, 44))
    s.tb(good)
    s.tb(polar(150, 400))
    s.tb(good)
    s.tb(polar(100, 9000))
    s.tb(good)
    s.tb(polar(100, 600, mask=63))
    s.tb(polar(100, 600, mask=62))
    # E of 2^17 or more in a code block
    s.tb({**ldpc(15848, qm=4, layers=2), "g": 266144})
    s.tb(good)
    s.tb({**ldpc(32000, bg=1, qm=8, layers=4), "g": 9 * 140000})
    s.tb(ldpc(600, bg=1))
    s.tb({**turbo(12000, qm=4), "g": 2 * 131072})
    s.tb(good)
    s.tb({**ldpc(15848, qm=4), "g": 2 * 65532})
    # A = 0, with no payload beat, of each family
    s.tb({**ldpc(500), "tbs": 0})
    s.tb(ldpc(600, bg=1))
    s.tb({**turbo(500), "tbs": 0})
    s.tb(good)
    s.tb({**polar(20, 100), "tbs": 0})
    s.tb(polar(20, 100))
    s.tb({**ldpc(500), "tbs": 0, "family": 3})
    s.tb(good)
    # Length
    s.tb(ldpc(1000), beat_change=-1)
    s.tb(good)
    s.tb(ldpc(1000), beat_change=+2)
    s.tb(good)
    s.tb(turbo(20000), beat_change=-100)
    s.tb(ldpc(600, bg=1))
    s.tb(turbo(20000), beat_change=+1)
    s.tb(good)
    s.tb(polar(100, 400), beat_change=-1)
    s.tb(polar(100, 400))
    s.tb(polar(100, 400), beat_change=+1)
    s.tb(polar(100, 400))
    # Unsupported and of the wrong length
    s.tb({**ldpc(300), "g": 1001}, beat_change=-1)
    s.tb(good)
    s.tb({**turbo(20000), "g": 6}, beat_change=+3)
    s.tb(good)
    s.tb({**ldpc(30000), "g": 1000002}, beat_change=-400)
    s.tb(good)
    # A stray word 1, then a word 0 replaced by the next word 0
    s.words.append(descriptor.pack(good)[1])
    s.tb(good)
    s.words.append(descriptor.pack(ldpc(5000))[0])
    s.tb(good)
    s.tb(good)


def case_tolerant(s):
    # Length errors of transport blocks with more than eight code blocks
    for fields in (ldpc(36000, bg=1, rv=1, symbols=200), turbo(50000, rv=2, symbols=200)):
        s.tb(fields, beat_change=-50)
        s.tb(polar(40, 200))
        s.tb(fields, beat_change=+3)
        s.tb(ldpc(600, bg=1))
        s.tb(fields, beat_change=-200)
        s.tb(turbo(200, rv=1))
        s.tb(fields)

    # The payload ends exactly at, or one beat short of, the end of the
    # eighth code block (turbo), or within the beat holding it (LDPC)
    for fields, full in ((ldpc(36000, bg=1, symbols=200), 451), (turbo(50000, symbols=200), 694)):
        beats = ceil(fields["tbs"] / BEAT_BITS)
        s.tb(fields, beat_change=full - beats)
        s.tb(fields, beat_change=full - 1 - beats)
        s.tb(polar(12, 40))


def case_family(s):
    s.tb(polar(12, 40))
    s.tb(turbo(6120, rv=0))
    s.tb(ldpc(24, bg=1))
    s.tb(turbo(6120, rv=1))
    s.tb(turbo(16))
    s.tb(ldpc(8424, bg=0, rv=2))
    s.tb(polar(140, 8192, mask=4))
    s.tb(ldpc(8424, bg=0, rv=3))


def case_random(s):
    pick = random.Random(77)
    for _ in range(60):
        family = pick.choice((LDPC, TURBO, POLAR))
        if family == POLAR:
            a = pick.randint(12, 140)
            s.tb(polar(a, pick.randint(a + 25, 1600), rnti=pick.getrandbits(16),
                       mask=pick.randint(0, 62)))
            continue
        a = int(2 ** pick.uniform(4.6, 14.5))
        layers = pick.randint(1, 4)
        symbols = pick.randint(1, 8000 // layers)
        if family == LDPC:
            qm = pick.choice((2, 4, 6, 8, 10))
            lbrm = pick.random() < 0.3
            s.tb(ldpc(max(a, 24), bg=pick.randint(0, 1), rv=pick.randint(0, 3), qm=qm,
                      layers=layers, symbols=symbols, spread=pick.randint(0, 50),
                      lbrm=int(lbrm), tbs_lbrm=pick.randint(a, 4 * a) if lbrm else 0))
        else:
            qm = pick.choice((2, 4, 6, 8))
            s.tb(turbo(a, rv=pick.randint(0, 3), qm=qm, layers=layers, symbols=symbols,
                       spread=pick.randint(0, 50), n_ir=pick.randint(a, 6 * a)))


def case_align(s):
    # A reset cuts a descriptor between its words
    word0, word1 = descriptor.pack(turbo(300))
    s.words.append(word0)
    s.reset_words = 1
    s.words += [word1, word1]
    s.tb(turbo(300, rv=2))
    s.tb(ldpc(700, bg=1))


def case_reset(s):
    # A reset in the middle of a transport block's payload, with
    # descriptors still queued
    s.tb(ldpc(30000, bg=0, rv=1, symbols=400))
    s.tb(turbo(6120))
    s.tb(polar(40, 200))
    s.reset_words = len(s.words)
    s.reset_beats = 300
    del s.beats[300:]
    s.tb(polar(40, 200))
    s.tb(ldpc(30000, bg=0, rv=1, symbols=400))
    s.tb(turbo(6120, rv=3))


CASES = {
    "ldpc_bg1": case_ldpc_bg1,
    "ldpc_bg2": case_ldpc_bg2,
    "ldpc_many": case_ldpc_many,
    "turbo": case_turbo,
    "polar": case_polar,
    "errors": case_errors,
    "align": case_align,
    "family": case_family,
    "reset": case_reset,
    "tolerant": case_tolerant,
    "random": case_random,
}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values or [0]:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, build, seed):
    stream = Stream(seed)
    CASES[name](stream)
    jobs, rows, errors, misaligned = expected(stream)
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    flat_rows = [row for block in rows for row in block]
    write_lines(os.path.join(folder, "desc.hex"), stream.words, 16)
    write_lines(os.path.join(folder, "pld.hex"),
                [(last << 64) | data for data, last in stream.beats], 17)
    write_lines(os.path.join(folder, "jobs.hex"), [pack_job(job) for job in jobs], 36)
    write_lines(os.path.join(folder, "rows.hex"), flat_rows, 96)
    write_lines(os.path.join(folder, "row_counts.hex"), [len(block) for block in rows], 2)
    write_lines(os.path.join(folder, "errors.hex"), errors, 1)
    write_lines(os.path.join(folder, "count.hex"),
                [len(stream.words), len(stream.beats), len(jobs), len(flat_rows), len(errors),
                 misaligned, stream.reset_words, stream.reset_beats], 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for index, name in enumerate(sorted(CASES)):
        if name in args.cases:
            write_case(name, args.build, 1000 + index)


if __name__ == "__main__":
    main()

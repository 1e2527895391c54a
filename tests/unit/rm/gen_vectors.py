# ============================================================================
# gen_vectors.py -- rate-matcher unit vectors from the model
# ============================================================================

import os
import random
import sys
from math import ceil

from model import encoder, ldpc, polar, ratematch, segmentation, turbo
from model.descriptor import LDPC, POLAR, TURBO

BEAT_BITS   = 64
COLUMN_BITS = 384
WORD_BITS   = 128

# ----------------------------------------------------------------------------
# Cases: lists of descriptor fields, one transport block each
# ----------------------------------------------------------------------------

def nr(tbs, bg, g, rv=0, qm=2, layers=1, lbrm=0, soft=0):
    return dict(family=LDPC, tbs=tbs, bg=bg - 1, g=g, rv=rv, qm=qm,
                layers=layers, lbrm=lbrm, soft=soft)


def dci(a_length, e, rnti=0x1234):
    return dict(family=POLAR, tbs=a_length, g=e, rnti=rnti)


def lte(tbs, g, rv=0, qm=2, layers=1, soft=3000000):
    return dict(family=TURBO, tbs=tbs, g=g, rv=rv, qm=qm, layers=layers, soft=soft)


CASES = {
    # Three BG1 blocks of K = 8448 (Zc = 384), E near 12,800 and not a multiple of 64
    "ldpc_bg1": [nr(25000, 1, 38334, rv=rv) for rv in (0, 2)],

    # BG2 with Kb = 6, 8, 9 and 10 at every redundancy version
    "ldpc_kb": [nr(tbs, 2, g, rv=rv, qm=qm)
                for tbs, g, qm in ((100, 310, 2), (256, 1100, 4), (560, 1398, 6), (1000, 2200, 2))
                for rv in range(4)],

    # Every NR modulation order and layer count, E not a multiple of 64
    "nr_qm": [nr(tbs, bg, g, rv=rv, qm=qm, layers=layers)
              for tbs, bg, g, rv, qm, layers in (
                  (3000, 1, 7004, 0, 2, 1), (3000, 1, 7016, 1, 4, 2),
                  (2000, 2, 6042, 2, 6, 1), (2000, 2, 6048, 3, 6, 4),
                  (5000, 1, 9992, 0, 8, 1), (5000, 1, 10032, 1, 8, 3),
                  (4000, 2, 9010, 2, 10, 1), (4000, 2, 9080, 3, 10, 2),
                  (9000, 1, 20010, 0, 10, 3))],

    # Six, eight and ten rows where every row drains at once and the reads
    # must keep whole words
    "nr_rows": [nr(628, 1, 11964, rv=0, qm=6, layers=2), nr(5850, 2, 10710, rv=1, qm=6, layers=3),
                nr(2994, 2, 3810, rv=2, qm=6), nr(865, 1, 4776, rv=1, qm=6, layers=4, lbrm=1, soft=1147),
                nr(6614, 1, 12978, rv=1, qm=6), nr(1211, 1, 3440, rv=3, qm=8, layers=2, lbrm=1, soft=2025),
                nr(5987, 2, 10100, rv=3, qm=10, layers=2)],

    # E above and below Ncb, and limited-buffer rate matching
    "ldpc_ncb": [nr(300, 2, 4000, rv=1, qm=2), nr(300, 2, 400, rv=3, qm=4),
                 nr(4000, 1, 30000, rv=2, qm=6), nr(4000, 1, 1200, rv=0, qm=8),
                 nr(6000, 1, 20000, rv=2, qm=4, lbrm=1, soft=6000),
                 nr(6000, 2, 9000, rv=3, qm=2, lbrm=1, soft=8000),
                 nr(20000, 1, 40000, rv=1, qm=10, lbrm=1, soft=20000)],

    # Limited buffers with k0 among the fillers and fillers past Ncb
    "ldpc_lbrm": [nr(100, 2, 620, rv=1, qm=2, lbrm=1, soft=267),
                  nr(100, 2, 600, rv=3, qm=4, lbrm=1, soft=100),
                  nr(100, 2, 1200, rv=2, qm=6, lbrm=1, soft=100),
                  nr(300, 2, 3000, rv=1, qm=8, lbrm=1, soft=300),
                  nr(24, 2, 2000, rv=0, qm=10, lbrm=1, soft=40)],

    # Smallest lifting sizes, with many passes over a short buffer
    "ldpc_small": [nr(24, 2, 2000, rv=0, qm=2), nr(24, 2, 1990, rv=2, qm=10),
                   nr(40, 1, 1200, rv=1, qm=4), nr(24, 1, 702, rv=3, qm=6),
                   nr(64, 2, 96, rv=0, qm=8)],

    # Polar repetition, puncturing and shortening at N = 64 to 512
    "polar": [dci(12, 48), dci(12, 100), dci(12, 140), dci(20, 90),
              dci(40, 200), dci(40, 300), dci(60, 400), dci(100, 864),
              dci(140, 1728, rnti=0xBEEF), dci(140, 8192), dci(30, 56)],

    # Turbo K = 40 up to 6144 with fillers, every redundancy version, N_IR limiting Ncb
    "turbo": [lte(16, 132, rv=0), lte(16, 400, rv=1, qm=4), lte(500, 1800, rv=2, qm=6),
              lte(2000, 6000, rv=3, qm=8), lte(6120, 9000, rv=0, qm=2),
              lte(12000, 36000, rv=1, qm=6, layers=2), lte(6120, 20000, rv=2, qm=2, soft=12000)],

    # Short circular buffers (Ncb of 400 to 3,600 bits) with E far above Ncb,
    # whose reads are cut at the fillers and the wrap on every pass
    "ldpc_short": [nr(28, 2, 12970, rv=3, qm=2), nr(27, 2, 16376, rv=2, qm=8),
                   nr(32, 2, 16380, rv=2, qm=2, layers=2), nr(29, 2, 16380, rv=1, qm=2, layers=3),
                   nr(33, 2, 16368, rv=3, qm=8, layers=2), nr(58, 2, 16376, rv=3, qm=2, layers=4),
                   nr(213, 2, 16392, rv=3, qm=6, layers=4), nr(541, 2, 6400, rv=3, qm=10, layers=4)],

    # Families and block counts back to back
    "mixed": [nr(1000, 2, 2200, rv=1, qm=4), dci(30, 108), nr(12000, 1, 30000, rv=0, qm=6),
              lte(40, 300, rv=3, qm=2), dci(70, 432), nr(24, 2, 600, rv=2, qm=10),
              lte(3000, 7000, rv=1, qm=4), dci(12, 48), nr(3000, 1, 6006, rv=3, qm=2)],
}

# ----------------------------------------------------------------------------
# Random single code blocks with a short circular buffer
# ----------------------------------------------------------------------------

SWEEP_NCB = (400, 4000)


def short_block(rng):
    # One code block with Ncb in SWEEP_NCB, from the whole buffer or from a
    # limited one, at any rv, Qm and layer count, with E above Ncb. A is drawn
    # on a log scale, so that the shortest buffers come up most often.
    while True:
        bg = rng.choice((1, 2))
        low, high = (24, 640) if bg == 2 else (120, 1300)
        tbs = round(low * (high / low) ** rng.random())
        qm = rng.choice((2, 4, 6, 8, 10))
        layers = rng.randint(1, 4)
        symbols = rng.randint(4000, 16400) // (qm * layers)
        fields = nr(tbs, bg, qm * layers * symbols, rv=rng.randint(0, 3), qm=qm, layers=layers)
        shape = segmentation.nr_parameters(tbs, bg)
        n = ratematch.CODED_COLUMNS[bg] * shape["zc"]
        ncb = n
        if n >= SWEEP_NCB[0] and rng.random() < 0.25:
            target = rng.randint(SWEEP_NCB[0], n)
            fields.update(lbrm=1, soft=(2 * shape["c"] * target + 2) // 3)
            ncb = ratematch.nr_ncb(bg, shape["zc"], shape["c"], fields["soft"])

        # In a third of the blocks E/Qm is a few bits more or less than a
        # multiple of the valid bits, so that every row meets the fillers and
        # the wrap in the same few cycles
        if rng.random() < 0.33:
            first = shape["kprime"] - 2 * shape["zc"]
            last = shape["k"] - 2 * shape["zc"]
            valid = ncb - max(0, min(last, ncb) - first)
            row_bits = valid * rng.randint(max(1, 4000 // (qm * valid)), 16400 // (qm * valid) + 1)
            row_bits += rng.randint(-3 * layers, 3 * layers)
            fields["g"] = qm * layers * max(1, row_bits // layers)
        if shape["c"] == 1 and SWEEP_NCB[0] <= ncb <= SWEEP_NCB[1] and encoder.check(fields) is None:
            return fields


def sweep_blocks(seed, count):
    rng = random.Random(seed)
    return [short_block(rng) for _ in range(count)]

# ----------------------------------------------------------------------------
# Fill data as the engines deliver it
# ----------------------------------------------------------------------------

def ldpc_columns(job, c, rng):
    bg = 2 if job["bg"] else 1
    zc = job["zc"]
    d = ldpc.encode(c, bg, zc)
    count = len(d) // zc

    # The engine may stop after the column that reaches Ncb
    if rng.random() < 0.5:
        count = ceil(job["ncb"] / zc)
    return [d[j * zc:(j + 1) * zc] for j in range(count)]


def polar_columns(job, fields, a, rng):
    k = job["k"]
    _, frozen = polar.frozen_set(k, job["e"])
    c = polar.attach_crc(a, fields["rnti"])
    y = polar.subblock_interleave(polar.transform(polar.place(c, frozen)))
    columns = []
    position = 0
    while position < len(y):
        size = rng.randint(1, COLUMN_BITS)
        columns.append(y[position:position + size])
        position += size
    return columns


def turbo_words(job, c, rng):
    # Valid bits of w in read order, from the first one at or after k0, in up
    # to three segments that each start on a word: to the end of the part
    # that holds k0, the other part, then the first part up to k0. At most E
    # bits are stored. Words are written in layout order, so that the
    # frontier is the count written.
    d0, d1, d2 = turbo.encode(c)
    w = ratematch.lte_circular_buffer(d0, d1, d2, job["filler"])
    ncb = job["ncb"]
    rows = ratematch.subblock_rows(job["k"] + 4)
    k0 = job["k0"] % ncb
    systematic_end = min(32 * rows, ncb)

    def valid(low, high):
        return [w[p] for p in range(low, high) if w[p] is not ratematch.NULL]

    if k0 < 32 * rows:
        parts = [valid(k0, systematic_end), valid(32 * rows, ncb), valid(0, k0)]
    else:
        parts = [valid(k0, ncb), valid(0, systematic_end), valid(32 * rows, k0)]
    left = min(job["e"], sum(len(part) for part in parts))
    words, counts, lasts = [], [], []
    for part in parts:
        taken = part[:left]
        left -= len(taken)
        segment = [taken[i:i + WORD_BITS] for i in range(0, len(taken), WORD_BITS)]
        counts.append(len(segment))
        lasts.append(len(segment[-1]) if segment else 128)
        words += segment
    layout = sum(count << (8 * index) for index, count in enumerate(counts))
    layout |= sum(last << (24 + 8 * index) for index, last in enumerate(lasts))
    return list(enumerate(words)), layout


def to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(folder, tbs, rng):
    jobs = []
    columns = []
    words = []
    beats = []
    layouts = []
    index_lines = []

    for fields in tbs:
        assert encoder.check(fields) is None, fields
        a = [rng.randint(0, 1) for _ in range(fields["tbs"])]
        blocks = encoder.build(fields, a)
        output = []
        spans = []
        for job, _, c, bits in blocks:
            jobs.append(encoder.pack_job(job))
            layout = 0
            if job["family"] == TURBO:
                block_words, layout = turbo_words(job, c, rng)
                layout |= len(words) << 48
                for index, (address, word) in enumerate(block_words):
                    last = int(index == len(block_words) - 1)
                    words.append((last << 136) | (address << 128) | to_int(word))
                block_columns = []
            elif job["family"] == LDPC:
                block_columns = ldpc_columns(job, c, rng)
            else:
                block_columns = polar_columns(job, fields, a, rng)
            layouts.append(layout)
            for index, column in enumerate(block_columns):
                last = int(index == len(block_columns) - 1)
                columns.append((last << 393) | (len(column) << 384) | to_int(column))
            spans.append((len(output), len(output) + len(bits) - 1))
            output += bits
            if job["family"] == LDPC:
                first_beat, last_beat = (bit // BEAT_BITS for bit in spans[-1])
                index_lines.append(f"{len(beats) + first_beat} {last_beat - first_beat + 1} "
                                   f"{job['ncb']} {job['zc']} "
                                   f"{job['k0']} {job['e']} {fields['qm']} {fields['layers']} {fields['bg'] + 1} "
                                   f"{fields['tbs']} {fields['rv']} {fields['lbrm']}\n")

        # A gap before a beat counts as a bubble only when every block with
        # bits in the beat also has bits in the beat before it
        count = ceil(len(output) / BEAT_BITS)
        owners = [{r for r, (first, last) in enumerate(spans)
                   if first // BEAT_BITS <= index <= last // BEAT_BITS} for index in range(count)]
        for index in range(count):
            chunk = output[index * BEAT_BITS:(index + 1) * BEAT_BITS]
            inside = index > 0 and owners[index] <= owners[index - 1]
            last = int(index == count - 1)
            beats.append((int(inside) << 65) | (last << 64) | to_int(chunk))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "jobs.hex"), "w") as handle:
        handle.writelines(f"{value:036x}\n" for value in jobs)
    with open(os.path.join(folder, "cols.hex"), "w") as handle:
        handle.writelines(f"{value:099x}\n" for value in columns or [0])
    with open(os.path.join(folder, "words.hex"), "w") as handle:
        handle.writelines(f"{value:035x}\n" for value in words or [0])
    with open(os.path.join(folder, "layouts.hex"), "w") as handle:
        handle.writelines(f"{value:016x}\n" for value in layouts)
    with open(os.path.join(folder, "out.hex"), "w") as handle:
        handle.writelines(f"{value:017x}\n" for value in beats)
    with open(os.path.join(folder, "blocks.txt"), "w") as handle:
        handle.write("# first_beat beats ncb zc k0 e qm layers bg a rv lbrm (LDPC code blocks)\n")
        handle.writelines(index_lines)
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write(f"{len(jobs):08x}\n{len(columns):08x}\n{len(beats):08x}\n{len(tbs):08x}\n"
                     f"{len(words):08x}\n")


def main():
    # gen_vectors.py FOLDER writes every case, and gen_vectors.py FOLDER
    # SEED COUNT writes COUNT random short blocks drawn from SEED
    root = sys.argv[1]
    if len(sys.argv) == 4:
        seed, count = int(sys.argv[2]), int(sys.argv[3])
        write_case(root, sweep_blocks(seed, count), random.Random(seed))
        return
    for name, tbs in CASES.items():
        write_case(os.path.join(root, name), tbs, random.Random(name))


if __name__ == "__main__":
    main()

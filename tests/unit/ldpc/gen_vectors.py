#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py -- LDPC engine unit bench vectors from the model
# ============================================================================

import argparse
import os
import random

from model.ldpc import encode
from model.nr_tables import LIFTING_SETS

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

INFO_COLUMNS   = {0: 22, 1: 10}
PARITY_COLUMNS = {0: 46, 1: 42}
INFO_LINES     = 22
EXPECT_LINES   = 66
ALL_ZC         = sorted(zc for sizes in LIFTING_SETS.values() for zc in sizes)


def lifting_set(zc):
    for ils, sizes in LIFTING_SETS.items():
        if zc in sizes:
            return ils
    raise ValueError(zc)


def make_block(rng, bg, zc, kb, ncb=None, fillers=None):
    kg = INFO_COLUMNS[bg]
    k = kg * zc
    if fillers is None:
        fillers = rng.randrange(0, zc)
    kprime = kb * zc - fillers
    c = [rng.randrange(2) for _ in range(kprime)] + [0] * (k - kprime)
    # The model numbers the base graphs 1 and 2
    d = encode(c, bg + 1, zc)
    n = (kg + PARITY_COLUMNS[bg] - 2) * zc
    assert len(d) == n
    if ncb is None:
        ncb = n
    columns = -(-ncb // zc)
    return {
        "bg": bg, "ils": lifting_set(zc), "zc": zc, "kb": kb, "ncb": ncb,
        "columns": columns,
        "info": [c[j * zc:(j + 1) * zc] for j in range(kg)],
        "expect": [d[j * zc:(j + 1) * zc] for j in range(columns)],
    }


def column_hex(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{value:096x}"


# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

def set_sizes(rng):
    return [make_block(rng, bg, zc, INFO_COLUMNS[bg]) for bg in (0, 1) for zc in ALL_ZC]


def set_bg2_kb(rng):
    blocks = []
    for zc in (2, 3, 5, 7, 9, 11, 13, 15, 36, 72, 208, 384):
        for kb in (6, 8, 9, 10):
            blocks.append(make_block(rng, 1, zc, kb))
    return blocks


def set_ncb(rng):
    blocks = []
    for bg in (0, 1):
        kg = INFO_COLUMNS[bg]
        for zc in (2, 3, 13, 36, 104, 208, 384):
            n = (kg + PARITY_COLUMNS[bg] - 2) * zc
            systematic = (kg - 2) * zc
            choices = [
                rng.randrange(systematic + 1, n),
                rng.randrange(systematic // 2, n),
                (kg + 2) * zc,
                (kg + 2) * zc + 1,
                n - 1,
                rng.randrange(1, systematic + 4 * zc),
            ]
            for ncb in choices:
                kb = INFO_COLUMNS[bg] if bg == 0 else rng.choice((6, 8, 9, 10))
                blocks.append(make_block(rng, bg, zc, kb, ncb=ncb))
    return blocks


def set_bg1_stream(rng):
    return [make_block(rng, 0, 384, 22) for _ in range(10)]


def set_bg2_stream(rng):
    return [make_block(rng, 1, 384, 10) for _ in range(10)]


SETS = {
    "sizes":      set_sizes,
    "bg2_kb":     set_bg2_kb,
    "ncb":        set_ncb,
    "bg1_stream": set_bg1_stream,
    "bg2_stream": set_bg2_stream,
}


def write_set(name, directory, seed):
    rng = random.Random(seed)
    blocks = SETS[name](rng)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "jobs.hex"), "w") as jobs, \
            open(os.path.join(directory, "info.hex"), "w") as info, \
            open(os.path.join(directory, "expect.hex"), "w") as expect:
        for block in blocks:
            word = block["bg"] | (block["ils"] << 4) | (block["zc"] << 8) | (block["kb"] << 20) \
                | (block["ncb"] << 28) | (block["columns"] << 44)
            jobs.write(f"{word:016x}\n")
            for j in range(INFO_LINES):
                bits = block["info"][j] if j < len(block["info"]) else []
                info.write(column_hex(bits) + "\n")
            for j in range(EXPECT_LINES):
                bits = block["expect"][j] if j < len(block["expect"]) else []
                expect.write(column_hex(bits) + "\n")
    with open(os.path.join(directory, "count.hex"), "w") as count:
        count.write(f"{len(blocks):08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write LDPC unit bench vectors.")
    parser.add_argument("--set", required=True, choices=sorted(SETS))
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write_set(arguments.set, arguments.output, arguments.seed)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gen_polar_vectors.py -- polar engine test program from the model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../.."))

from model.polar import code_exponent, encode_dci, frozen_set, is_puncturing

# ----------------------------------------------------------------------------
# Program layout, one 768-bit line per operation
# ----------------------------------------------------------------------------

OP_COMMIT  = 1    # [9:4] row, [10] pair, [767:256] mask bits
OP_POP     = 2    # job fields, [255:116] payload
OP_HOLD    = 3    # stop handing queued jobs to the engine
OP_RELEASE = 4
OP_DELAY   = 5    # [19:4] cycles
OP_CHECK   = 6    # [4] expected mask_commit_pending
OP_DRAIN   = 7    # wait for every job to finish
OP_RESET   = 8    # [19:4] cycles, then a core reset that drops the jobs in flight

LINE_DIGITS = 192
WORD_BITS   = 64


def field(value, low, width):
    assert 0 <= value < (1 << width)
    return value << low


def commit_line(row, pair, bits):
    data = sum(bit << i for i, bit in enumerate(bits))
    return OP_COMMIT | field(row, 4, 6) | field(pair, 10, 1) | field(data, 256, 512)


def mask_bits(frozen, rng):
    # Bits above N are random, since the engine must ignore them
    size = 512 if len(frozen) == 512 else 256
    return list(frozen) + [rng.randint(0, 1) for _ in range(size - len(frozen))]


class Program:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.expected = []
        self.jobs = 0
        self.cases = set()

    def commit(self, row, frozen):
        bits = mask_bits(frozen, self.rng)
        pair = 1 if len(frozen) == 512 else 0
        if not pair:
            bits = bits + [self.rng.randint(0, 1) for _ in range(256)]
        self.lines.append(commit_line(row, pair, bits))

    def pop(self, a_bits, rnti, e, row, frozen):
        k = len(a_bits) + 24
        n = code_exponent(k, e)
        size = 1 << n
        assert len(frozen) == size
        out = encode_dci(a_bits, rnti, e, frozen)
        if e >= size:
            start, kind = 0, "repetition"
        elif is_puncturing(k, e):
            start, kind = size - e, "puncturing"
        else:
            start, kind = 0, "shortening"
        self.cases.add((n, kind))
        offset = len(self.expected)
        for first in range(0, e, WORD_BITS):
            chunk = out[first:first + WORD_BITS]
            self.expected.append(sum(bit << i for i, bit in enumerate(chunk)))
        payload = sum(bit << i for i, bit in enumerate(a_bits))
        line = (OP_POP | field(len(a_bits), 4, 8) | field(rnti, 12, 16) | field(row, 28, 6)
                | field(n, 34, 4) | field(e, 38, 16) | field(start, 54, 16)
                | field(offset, 70, 22) | field(payload, 116, 140))
        self.lines.append(line)
        self.jobs += 1

    def simple(self, op, value=0):
        self.lines.append(op | (value << 4))

    def random_job(self, a_size, e, row):
        a_bits = [self.rng.randint(0, 1) for _ in range(a_size)]
        rnti = self.rng.randint(0, 0xFFFF)
        _, frozen = frozen_set(a_size + 24, e)
        self.commit(row, frozen)
        self.pop(a_bits, rnti, e, row, frozen)


def build(seed):
    rng = random.Random(seed)
    program = Program(rng)

    # Every code length with repetition, puncturing and shortening
    fixed = [
        (12, 40), (12, 100), (20, 60), (12, 45),
        (40, 70), (40, 128), (40, 200), (30, 100),
        (60, 108), (39, 108), (60, 300), (80, 150),
        (100, 300), (100, 150), (100, 140), (120, 240),
        (140, 512), (140, 600), (140, 1000), (100, 8192),
        (140, 330), (140, 8192), (12, 8192), (64, 500),
        (12, 72), (100, 280), (20, 70),
    ]
    for index, (a_size, e) in enumerate(fixed):
        program.random_job(a_size, e, (index * 5) % 63)

    # Payloads below the DCI minimum of 12 bits, which are the only way to
    # reach N = 32 and puncturing at N = 64
    for index, (a_size, e) in enumerate([(6, 32), (4, 31), (2, 60)]):
        program.random_job(a_size, e, 40 + index)

    # Pair rows that wrap from 63 to 0
    program.random_job(140, 1000, 63)
    program.simple(OP_DRAIN)

    # A commit to a row that a queued block still has to read
    a_bits = [rng.randint(0, 1) for _ in range(50)]
    _, old = frozen_set(74, 200)
    program.commit(9, old)
    program.simple(OP_HOLD)
    program.pop(a_bits, 0x1234, 200, 9, old)
    new = list(old)
    first = new.index(0)
    last = len(new) - 1 - new[::-1].index(1)
    new[first], new[last] = 1, 0
    program.commit(9, new)
    program.simple(OP_DELAY, 40)
    program.simple(OP_CHECK, 1)
    program.simple(OP_RELEASE)
    program.pop(a_bits, 0x1234, 200, 9, new)
    program.simple(OP_CHECK, 0)
    program.simple(OP_DRAIN)

    # Core reset at several points of a block, then normal traffic
    for delay in (3, 12, 30, 60, 90, 140, 200):
        program.random_job(140, 600, 20)
        program.simple(OP_RESET, delay)
        program.random_job(rng.randint(12, 140), 300, 21)
        program.simple(OP_DRAIN)

    # Random traffic
    for _ in range(40):
        a_size = rng.randint(12, 140)
        e = rng.choice([rng.randint(a_size + 25, 2 * a_size + 60), rng.randint(a_size + 25, 1200),
                        rng.randint(a_size + 25, 8192)])
        program.random_job(a_size, e, rng.randint(0, 62))
    program.simple(OP_DRAIN)
    return program


def main():
    parser = argparse.ArgumentParser(description="Write the polar engine test program.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    program = build(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "program.hex"), "w") as handle:
        for line in program.lines:
            handle.write(f"{line:0{LINE_DIGITS}x}\n")
    with open(os.path.join(arguments.output, "expected.hex"), "w") as handle:
        for word in program.expected:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(arguments.output, "count.hex"), "w") as handle:
        handle.write(f"{len(program.lines):08x}\n{len(program.expected):08x}\n{program.jobs:08x}\n")
    for n, kind in sorted(program.cases):
        print(f"N = {1 << n:3d} {kind}")


if __name__ == "__main__":
    main()

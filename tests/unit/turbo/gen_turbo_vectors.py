#!/usr/bin/env python3
# ============================================================================
# gen_turbo_vectors.py -- turbo engine test vectors from the model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import encoder, ratematch, turbo  # noqa: E402
from model.lte_tables import TURBO_K  # noqa: E402

ROW_BITS   = 384
SLOT_ROWS  = 16
WORD_BITS  = 64
TURBO      = 1

# ----------------------------------------------------------------------------
# Cases: (k, filler, rv, ncb or None for Kw, e)
# ----------------------------------------------------------------------------

def case_list(seed):
    generator = random.Random(seed)
    cases = []

    # Sizes with special interleaver shapes, every redundancy version
    for k in (40, 48, 512, 1056, 2112, 6144):
        kw = ratematch.lte_kw(k)
        for rv in range(4):
            cases.append((k, 0, rv, None, kw // 2 + 8 * rv))

    # Fillers, repetition and short E
    cases += [
        (40,   8,  0, None, 1000),
        (40,   24, 2, None, 64),
        (1056, 40, 1, None, 2000),
        (6144, 56, 3, None, 20000),
        (512,  63, 0, None, 3000),
        (48,   0,  3, None, 3 * ratematch.lte_kw(48) + 5),
        (6144, 0,  0, None, 1024),
        (6144, 0,  0, None, 12800),
        (2112, 0,  1, None, 256),
        (512,  0,  2, None, 128),
    ]

    # Soft-buffer limits, Ncb below Kw and below K_pi
    cases += [
        (6144, 0, 0, 12000, 15000),
        (6144, 0, 2, 12000, 9000),
        (2112, 0, 1, 4000,  4400),
        (1056, 0, 3, 1000,  2500),
        (40,   0, 1, 70,    200),
        (512,  0, 0, 600,   5000),
        (6144, 0, 3, 2000,  5000),
        (2112, 8, 2, 3000,  7000),
    ]

    # Other sizes
    for k in (56, 120, 208, 1008, 1024, 3072, 4096, 5120, 6080):
        rv = generator.randrange(4)
        e = generator.randrange(64, 3 * ratematch.lte_kw(k))
        cases.append((k, 0, rv, None, e))
    for _ in range(6):
        k = generator.choice(TURBO_K)
        filler = generator.randrange(0, 64) if generator.random() < 0.3 else 0
        kw = ratematch.lte_kw(k)
        ncb = kw if generator.random() < 0.6 else generator.randrange(kw // 3, kw)
        e = generator.randrange(16, 2 * ncb)
        cases.append((k, filler, generator.randrange(4), ncb, e))
    return cases


def sweep_list(seed):
    generator = random.Random(seed)
    cases = []
    for k in TURBO_K:
        kw = ratematch.lte_kw(k)
        filler = generator.randrange(0, 64) if generator.random() < 0.25 else 0
        ncb = kw if generator.random() < 0.7 else generator.randrange(kw // 2, kw)
        e = generator.randrange(32, 2 * ncb)
        cases.append((k, min(filler, k - 24), generator.randrange(4), ncb, e))
    return cases


# Blocks of at most ten interleaver rows, where both tail bits of the second
# encoder can fall in one word of a systematic segment, at every rv and with
# fillers. The short run refuses their loads for long runs of cycles.
def short_list(seed):
    generator = random.Random(seed)
    cases = []
    for k in [size for size in TURBO_K if size <= 312]:
        kw = ratematch.lte_kw(k)
        for rv in range(4):
            filler = generator.choice((0, 0, generator.randrange(0, 8)))
            ncb = kw if generator.random() < 0.6 else generator.randrange(kw // 3, kw)
            cases.append((k, filler, rv, ncb, generator.randrange(32, 2 * ncb)))
    return cases


# K = 384 fills exactly one slot row, so its tail bits lie in a segment with
# no stored row, and the capture of that segment follows the last capture
# read. In its neighbours every segment has a stored row.
def capture_list():
    cases = []
    for k in (352, 384, 416):
        for filler in (0, 30):
            for rv in range(4):
                cases.append((k, filler, rv, None, ratematch.lte_kw(k) // 2))
    return cases


# ----------------------------------------------------------------------------
# Encoding and files
# ----------------------------------------------------------------------------

def build(case, slot, generator):
    k, filler, rv, ncb, e = case
    ncb = ratematch.lte_kw(k) if ncb is None else ncb
    c = [0] * filler + [generator.randrange(2) for _ in range(k - filler)]
    d0, d1, d2 = turbo.encode(c)
    assert (d0, d1, d2) == turbo.encode_windowed(c)
    k0 = ratematch.lte_k0(k, ncb, rv)
    output = ratematch.select_bits(ratematch.lte_circular_buffer(d0, d1, d2, filler), ncb, k0, e)
    assert output == ratematch.lte_ratematch(d0, d1, d2, filler, e, rv, ncb)
    job = encoder.new_job(TURBO)
    job.update(slot=slot, k=k, filler=filler, e=e, ncb=ncb, k0=k0, qm=1, first_cb=1, last_cb=1)
    rows = [encoder.bits_to_int(c[j:j + ROW_BITS]) for j in range(0, k, ROW_BITS)]
    rows += [0] * (SLOT_ROWS - len(rows))
    return encoder.pack_job(job), rows, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--sweep", action="store_true", help="one case for every block size")
    parser.add_argument("--capture", action="store_true", help="block sizes around one full slot row")
    parser.add_argument("--short", action="store_true", help="block sizes of at most ten rows")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    generator = random.Random(args.seed)
    jobs, rows, meta, expect = [], [], [], []
    if args.capture:
        cases = capture_list()
    elif args.short:
        cases = short_list(args.seed)
    elif args.sweep:
        cases = sweep_list(args.seed)
    else:
        cases = case_list(args.seed)
    for index, case in enumerate(cases):
        job, slot_rows, output = build(case, index % 8, generator)
        jobs.append(f"{job:036x}")
        rows += [f"{row:096x}" for row in slot_rows]
        meta.append(f"{len(expect):06x}{len(output):04x}")
        for start in range(0, len(output), WORD_BITS):
            expect.append(f"{encoder.bits_to_int(output[start:start + WORD_BITS]):016x}")

    (out / "jobs.hex").write_text("\n".join(jobs) + "\n")
    (out / "rows.hex").write_text("\n".join(rows) + "\n")
    (out / "meta.hex").write_text("\n".join(meta) + "\n")
    (out / "expect.hex").write_text("\n".join(expect) + "\n")
    (out / "count.hex").write_text(f"{len(jobs):04x}\n")


if __name__ == "__main__":
    main()

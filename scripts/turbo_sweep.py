#!/usr/bin/env python3
# ============================================================================
# turbo_sweep.py -- output bubbles of random turbo blocks
# ============================================================================

# Each seed draws a case of random turbo transport blocks into the build
# folder, which the top-level bench runs with +alone=1, so that every block
# starts from an idle encoder, and with --together also back to back. The
# bench fails a run on any counted bubble, so bubbles are read from its
# lines and any other failure is an error. --listed adds five blocks of
# K = 6144 with Ncb limited by N_IR, each run from reset, and --scan the
# single blocks of K = 6144 whose first segment ends a few bits into a group
# of columns: every E from 200 to Kw in steps of 2 with Ncb = Kw, and Ncb of
# 1 to 24 bits into every parity column, at each redundancy version.
# --latency measures the first beat of every single code block whose Ncb is
# limited by N_IR (the random ones and the scan's), and of the same block
# with Ncb = Kw, each behind an LDPC block of one beat and offered as a pair
# to an idle encoder (+pairs=1), as the family-change figure is measured. A
# limited block of K = 6144 whose E reaches the parity part, so that its read
# starts while the parity is written, fails the run as a late read start
# when its first beat comes more than LATE_LIMIT cycles after the whole
# one's. Blocks read from the systematic part alone start once their layout
# is written, which depends on the columns that k0 and E select. Every
# measured block, limited or whole, of any K, also fails the run when its
# first beat comes more than IDLE_LIMIT cycles after the LDPC block's beat.

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from math import ceil
from pathlib import Path

from cycle_record import ROOT, build

sys.path.insert(0, str(ROOT))

from model import gen_cases, ratematch, segmentation  # noqa: E402
from model.descriptor import TURBO, unpack  # noqa: E402
from model.encoder import MAX_E  # noqa: E402

CASES = ROOT / "tests" / "cases"
MAX_BEATS = 60000
MIN_NCB = 400

# K = 6144 with Ncb limited by N_IR at rv 2 and 3, as descriptor words
LISTED = [
    (0x0004_2E00_9605_3A03, 0x0000_0000_0006_F840),
    (0x0000_D482_1600_BEEB, 0x0000_0000_0000_EC84),
    (0x0001_0922_1600_BE03, 0x0000_0000_0001_0FEC),
    (0x0002_73A0_A400_BDAB, 0x0000_0000_0000_E01C),
    (0x0001_DC41_3400_BE23, 0x0000_0000_0000_D788),
]

# Scan blocks: A = 6100 gives one code block of K = 6144 without fillers
SCAN_A = 6100
SCAN_KW = 18528
SCAN_PARTS = 32

# Latency pairs: the leading LDPC block (A = 24, BG2, G = 2) and the
# largest lateness of a limited block of K = 6144 against the whole one. The
# 12th parity word and the priming of the read rows move by a few cycles
# with the columns where the layout's segments start and end.
LEAD_A = 24
LATE_LIMIT = 4

# The family-change bound of the requirements is 1,000 idle cycles after an
# LDPC block or a DCI. In every pair of the bench cases family_change and
# family_change_multi the DCI first idles the output 19 cycles longer than
# the LDPC block of one beat, so the LDPC-first figure is held to 981.
IDLE_LIMIT = 1000 - 19

BUBBLE = re.compile(r"output bubble: (\d+) cycles before beat (\d+) of \d+ of TB (\d+) "
                    r"\(turbo, code block (\d+), Ncb (\d+)\)(, not counted)?")


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def k_class(k):
    if k == 6144:
        return "6144"
    if k > 4096:
        return "4160-6080"
    if k > 1024:
        return "1056-4096"
    return "40-1024"


def draw_tb(rng):
    rv = rng.randrange(4)
    qm = rng.choice((2, 4, 6, 8))
    layers = rng.randint(1, 4)
    per_symbol = qm * layers

    # Single blocks of any K, single blocks of K = 6144, 2 to 8 blocks of
    # any size, and 2 to 8 blocks of mostly K = 6144, a quarter each
    kind = rng.randrange(4)
    c = rng.randint(2, 8)
    if kind == 0:
        a = rng.randint(16, 6120)
    elif kind == 1:
        a = rng.randint(6057, 6120)
    elif kind == 2:
        a = rng.randint((c - 1) * 6120 - 23, c * 6120 - 24)
    else:
        a = rng.randint(c * 6056 - 23, c * 6120 - 24)
    shape = segmentation.lte_parameters(a)
    c = shape["c"]
    kw = ratematch.lte_kw(shape["k_plus"])

    # N_IR unlimited in a quarter of the blocks, else Ncb of 400 bits to Kw,
    # a third of these a few bits past the start of a parity column, where
    # the last word of a segment comes from the next group of columns
    rows = kw // 96
    choice = rng.randrange(4)
    if choice == 0 or kw <= MIN_NCB:
        soft = gen_cases.SOFT_LARGE
    elif choice == 1:
        column = rng.randrange(32)
        ncb = max(MIN_NCB, 32 * rows + 2 * rows * column + rng.randint(1, 24))
        soft = c * min(ncb, kw) + rng.randrange(c)
    else:
        soft = c * rng.randint(MIN_NCB, kw) + rng.randrange(c)
    ncb = ratematch.lte_ncb(shape["k_plus"], c, soft)

    # E from an eighth of Ncb to twice Ncb
    e_target = rng.randint(max(ncb // 8, 2 * per_symbol), 2 * ncb + 64)
    symbols = max(1, e_target // per_symbol)
    symbols = min(symbols, MAX_E // per_symbol - 1)
    g = per_symbol * (c * symbols + rng.randrange(c))
    return dict(family=TURBO, tbs=a, rv=rv, qm=qm, layers=layers, g=g, soft=soft)


def blocks_of(fields):
    shape = segmentation.lte_parameters(fields["tbs"])
    sizes = ratematch.e_sizes(fields["g"], shape["c"], fields["layers"], fields["qm"])
    result = []
    for r, k in enumerate(shape["sizes"]):
        ncb = ratematch.lte_ncb(k, shape["c"], fields["soft"])
        result.append(dict(k=k, c=shape["c"], ncb=ncb, kw=ratematch.lte_kw(k), e=sizes[r],
                           rv=fields["rv"], k0=ratematch.lte_k0(k, ncb, fields["rv"])))
    return result


def output_beats(fields):
    return ceil(fields["g"] / 64)


def seed_blocks(seed, count):
    rng = random.Random(f"turbo_sweep {seed}")
    tbs = []
    beats = 0
    while len(tbs) < count:
        fields = draw_tb(rng)
        if beats + output_beats(fields) > MAX_BEATS:
            continue
        beats += output_beats(fields)
        tbs.append(fields)
    return tbs


def listed_blocks(index):
    fields = unpack(*LISTED[index])
    return [dict(family=TURBO, tbs=fields["tbs"], rv=fields["rv"], qm=fields["qm"],
                 layers=fields["layers"], g=fields["g"], soft=fields["soft"])]


def scan_cuts(rv, part):
    tbs = []
    cuts = [(column, bits) for column in range(32) for bits in range(1, 25)]
    for column, bits in cuts[part::SCAN_PARTS]:
        ncb = SCAN_KW // 3 + 386 * column + bits
        tbs.append(dict(family=TURBO, tbs=SCAN_A, rv=rv, qm=2, layers=1, g=min(2 * ncb, 65534), soft=ncb))
    return tbs


def scan_blocks(rv, part):
    tbs = []
    for e in range(200, SCAN_KW + 1, 2)[part::SCAN_PARTS]:
        tbs.append(dict(family=TURBO, tbs=SCAN_A, rv=rv, qm=2, layers=1, g=e, soft=gen_cases.SOFT_LARGE))
    return tbs + scan_cuts(rv, part)


def limited_single(fields):
    shape = segmentation.lte_parameters(fields["tbs"])
    if shape["c"] != 1:
        return False
    k = shape["sizes"][0]
    ncb = ratematch.lte_ncb(k, 1, fields["soft"])
    return MIN_NCB <= ncb < ratematch.lte_kw(k)


def parity_read(block):
    systematic = 32 * ratematch.subblock_rows(block["k"] + 4)
    return block["ncb"] > systematic and (block["k0"] >= systematic or block["e"] > systematic - block["k0"])


def latency_pairs(tbs):
    pairs = []
    for fields in tbs:
        if limited_single(fields):
            pairs += [fields, dict(fields, soft=gen_cases.SOFT_LARGE)]
    return pairs


# The second block of the family-change figure (A = 6120, G = 65,534) with
# N_IR of 7,000 to 18,000 in steps of 1,000 and the two of the listed pairs
LARGEST_A = 6120
LARGEST_SOFT = list(range(7000, 18001, 1000)) + [17403, 18400]


def latency_largest(rv):
    return latency_pairs([dict(family=TURBO, tbs=LARGEST_A, rv=rv, qm=2, layers=1, g=gen_cases.LARGEST_G, soft=soft)
                          for soft in LARGEST_SOFT])


def write_blocks(folder, name, tbs, lead=False):
    beats = sum(output_beats(fields) for fields in tbs) + (len(tbs) if lead else 0)
    if beats > MAX_BEATS:
        raise ValueError(f"{name}: more output beats than the bench holds")
    case = gen_cases.new_case(name)
    for fields in tbs:
        if lead:
            gen_cases.add_ldpc(case, LEAD_A, 2, 2)
        gen_cases.add_turbo(case, fields["tbs"], fields["g"], fields["rv"], fields["qm"],
                            fields["layers"], fields["soft"])
    gen_cases.write_case(folder, case)
    return tbs


# ----------------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------------

def run_case(bench, folder, grouping, log):
    name = os.path.relpath(folder, CASES)
    command = [str(bench), "+verilator+seed+1", f"+case={name}", grouping, "+cycles=write",
               "+bubbles_shown=100000", "+period_ns=1"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text, code = "time-out\n", -1
    log.write_text(text)
    lines = text.splitlines()
    bubbles = []
    for line in lines:
        match = BUBBLE.match(line)
        if match:
            bubbles.append(dict(cycles=int(match[1]), beat=int(match[2]), tb=int(match[3]),
                                block=int(match[4]), ncb=int(match[5]), counted=match[6] is None))
    others = [line for line in lines if line.startswith("BENCH FAIL") and "output_bubble_cycles" not in line]
    complete = "BENCH PASS" in lines or any("output_bubble_cycles" in line for line in lines
                                             if line.startswith("BENCH FAIL"))
    errors = others if complete and code in (0, 1) else (others or [f"run ended with code {code}"])
    records = [(int(line[-24:-16], 16), int(line[-16:-8], 16)) for line in lines
               if line.startswith("cycle record line: ")]
    return bubbles, errors, time.monotonic() - start, records


def first_beats(records, tbs):
    # Idle cycles between the leading block's beat and the turbo block's first
    if len(records) != 2 * len(tbs):
        return None
    return [records[2 * t + 1][0] - records[2 * t][1] - 1 for t in range(len(tbs))]


def main():
    parser = argparse.ArgumentParser(description="Count output bubbles of random turbo blocks.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "turbo_sweep")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", default="1-4", help="first-last or a comma list")
    parser.add_argument("--blocks", type=int, default=40, help="transport blocks a seed")
    parser.add_argument("--bench", type=Path, help="a bench built before, else one is built")
    parser.add_argument("--listed", action="store_true", help="also run the five listed blocks")
    parser.add_argument("--scan", action="store_true", help="also run the scan of K = 6144")
    parser.add_argument("--together", action="store_true",
                        help="also run every seed's blocks back to back, without +alone")
    parser.add_argument("--latency", action="store_true",
                        help="also compare the first beat of single blocks with Ncb limited and whole")
    parser.add_argument("--shown", type=int, default=10, help="bubbles listed")
    arguments = parser.parse_args()

    seeds = []
    for part in arguments.seeds.split(","):
        first, _, last = part.partition("-")
        seeds += list(range(int(first), int(last or first) + 1))

    arguments.build.mkdir(parents=True, exist_ok=True)
    bench = arguments.bench or build(arguments.build / "obj", arguments.jobs)

    # Cases
    blocks = {f"seed {seed}": seed_blocks(seed, arguments.blocks) for seed in seeds}
    if arguments.listed:
        blocks.update({f"listed {index}": listed_blocks(index) for index in range(len(LISTED))})
    if arguments.scan:
        blocks.update({f"scan {rv} {part}": scan_blocks(rv, part)
                       for rv in range(4) for part in range(SCAN_PARTS)})
    if arguments.latency:
        blocks.update({f"latency seed {seed}": latency_pairs(blocks[f"seed {seed}"]) for seed in seeds})
        blocks.update({f"latency scan {rv} {part}": latency_pairs(scan_cuts(rv, part))
                       for rv in range(4) for part in range(SCAN_PARTS)})
        blocks.update({f"latency largest {rv}": latency_largest(rv) for rv in range(4)})
        blocks = {name: tbs for name, tbs in blocks.items() if tbs}
    folders = {name: arguments.build / "cases" / name.replace(" ", "_") for name in blocks}
    with ProcessPoolExecutor(arguments.jobs) as pool:
        futures = {name: pool.submit(write_blocks, folders[name], f"turbo_sweep_{folders[name].name}", tbs,
                                     name.startswith("latency"))
                   for name, tbs in blocks.items()}
        drawn = {name: future.result() for name, future in futures.items()}

    # Runs: random and scan blocks one at a time, the listed ones each from
    # reset, the latency cases in pairs
    groupings = {"listed": "+alone=0", "latency": "+pairs=1"}
    runs = [(name, name, groupings.get(name.split()[0], "+alone=1")) for name in folders]
    if arguments.together:
        runs += [(f"{name} together", name, "+alone=0") for name in folders if name.startswith("seed")]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {name: (source, pool.submit(run_case, bench, folders[source], grouping,
                                              arguments.build / f"{name.replace(' ', '_')}.log"))
                   for name, source, grouping in runs}
        results = {name: (source, *future.result()) for name, (source, future) in futures.items()}

    # Tally by K class, rv and whether N_IR limits Ncb
    table = defaultdict(lambda: [0, 0, 0])
    failures = 0
    shown = 0
    for name, (source, bubbles, errors, seconds, _) in results.items():
        for error in errors:
            print(f"error in {name}: {error}")
            failures += 1
        if name.startswith("latency"):
            continue
        hit = defaultdict(int)
        for bubble in bubbles:
            if bubble["counted"]:
                hit[(bubble["tb"], bubble["block"])] += bubble["cycles"]
        for t, fields in enumerate(drawn[source]):
            for r, block in enumerate(blocks_of(fields)):
                if block["ncb"] < MIN_NCB:
                    continue
                key = (k_class(block["k"]), block["rv"], "Ncb = Kw" if block["ncb"] == block["kw"] else "Ncb < Kw")
                table[key][0] += 1
                if (t, r) in hit:
                    table[key][1] += 1
                    table[key][2] += hit[(t, r)]
                    if shown < arguments.shown:
                        word = f"A {fields['tbs']}, G {fields['g']}, rv {fields['rv']}, Qm {fields['qm']}, "
                        word += f"N_L {fields['layers']}, N_IR {fields['soft']}"
                        print(f"bubbled: {name} TB {t} block {r} (K {block['k']}, C {block['c']}, Ncb {block['ncb']}, "
                              f"k0 {block['k0']}, E {block['e']}; {word}): {hit[(t, r)]} cycles")
                        shown += 1
        print(f"{name}: {len(hit)} code blocks bubbled, {len(bubbles)} bubbles, ran in {seconds:.0f} s")

    print(f"{'K':10s} {'rv':>2s} {'Ncb':9s} {'blocks':>7s} {'bubbled':>8s} {'cycles':>7s}")
    total = [0, 0, 0]
    for key in sorted(table):
        count, bubbled, cycles = table[key]
        print(f"{key[0]:10s} {key[1]:2d} {key[2]:9s} {count:7d} {bubbled:8d} {cycles:7d}")
        total = [x + y for x, y in zip(total, table[key])]
    print(f"turbo_sweep: {total[0]} code blocks with Ncb of {MIN_NCB} bits or more, {total[1]} bubbled "
          f"({total[2]} cycles), {failures} other failures, logs in {arguments.build}")
    late = latency_table(results, drawn, arguments.shown) if arguments.latency else 0
    return 1 if total[1] or failures or late else 0


def latency_table(results, drawn, shown):
    # First beat of each limited block against the whole one, by K class and rv
    table = defaultdict(lambda: [0, 0, 0, None, None])
    late = 0
    missing = 0
    over = 0
    slowest = None
    for name, (source, bubbles, errors, seconds, records) in results.items():
        if not name.startswith("latency"):
            continue
        tbs = drawn[source]
        idle = first_beats(records, tbs)
        if idle is None:
            counted = sum(bubble["counted"] for bubble in bubbles)
            print(f"latency: {name} gave no cycle record ({counted} counted bubbles, errors {errors})")
            missing += 1
            continue
        for t in range(0, len(tbs), 2):
            fields = tbs[t]
            block = blocks_of(fields)[0]
            delay = idle[t] - idle[t + 1]
            for u in (t, t + 1):
                block_u = blocks_of(tbs[u])[0]
                if slowest is None or idle[u] > slowest[0]:
                    slowest = (idle[u], name, block_u, tbs[u]["rv"])
                if idle[u] > IDLE_LIMIT:
                    over += 1
                    if over <= shown:
                        print(f"over: {name} (K {block_u['k']}, Ncb {block_u['ncb']}, k0 {block_u['k0']}, "
                              f"E {block_u['e']}, rv {tbs[u]['rv']}, Qm {tbs[u]['qm']}, N_L {tbs[u]['layers']}): "
                              f"first beat after {idle[u]} idle cycles, more than {IDLE_LIMIT}")
            row = table[(k_class(block["k"]), fields["rv"])]
            held = block["k"] == 6144 and parity_read(block)
            row[0] += 1
            row[1] += held
            row[3] = delay if row[3] is None else max(row[3], delay)
            row[4] = delay if row[4] is None else min(row[4], delay)
            if held and delay > LATE_LIMIT:
                row[2] += 1
                late += 1
                if late <= shown:
                    print(f"late: {name} (K {block['k']}, Ncb {block['ncb']}, k0 {block['k0']}, E {block['e']}, "
                          f"rv {fields['rv']}, Qm {fields['qm']}, N_L {fields['layers']}): first beat after "
                          f"{idle[t]} idle cycles, {idle[t + 1]} with Ncb = Kw")
    print(f"{'K':10s} {'rv':>2s} {'pairs':>6s} {'held':>5s} {'late':>5s} {'latest':>7s} {'earliest':>9s}")
    for key in sorted(table):
        count, held, behind, latest, earliest = table[key]
        print(f"{key[0]:10s} {key[1]:2d} {count:6d} {held:5d} {behind:5d} {latest:+7d} {earliest:+9d}")
    pairs = sum(row[0] for row in table.values())
    held = sum(row[1] for row in table.values())
    print(f"turbo_sweep latency: {pairs} single blocks with Ncb < Kw against Ncb = Kw, {held} of them K = 6144 "
          f"read from the parity part, {late} of these more than {LATE_LIMIT} cycles later, "
          f"{missing} runs without a record")
    if slowest is not None:
        print(f"turbo_sweep latency: largest idle {slowest[0]} cycles ({slowest[1]}, K {slowest[2]['k']}, "
              f"Ncb {slowest[2]['ncb']}, E {slowest[2]['e']}, rv {slowest[3]}), {over} blocks over {IDLE_LIMIT}")
    return late + missing + over


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# sweep.py -- output bubbles of random short LDPC code blocks
# ============================================================================

import argparse
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BANDS = ((400, 999), (1000, 1999), (2000, 4000))


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds += range(int(low), int(high or low) + 1)
    return seeds


def run_seed(bench, folder, seed, count):
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), str(folder), str(seed), str(count)],
                   cwd=ROOT, env={"PYTHONPATH": str(ROOT), "PATH": "/usr/bin:/bin"}, check=True)
    result = subprocess.run([str(bench), f"+vectors={folder}", "+ready=100", "+fill=100", "+jobs=100",
                             "+timeout=4000000", "+verilator+rand+reset+2", "+verilator+seed+11"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    (folder / "run.log").write_text(result.stdout + result.stderr)

    blocks = []
    for line in (folder / "blocks.txt").read_text().splitlines():
        if not line.startswith("#"):
            blocks.append([int(value) for value in line.split()])
    bubbles = defaultdict(int)
    for line in result.stdout.splitlines():
        if line.startswith("bubble before beat "):
            beat = int(line.split()[-1])
            owner = next((index for index, block in enumerate(blocks)
                          if block[0] < beat < block[0] + block[1]), None)
            bubbles[owner] += 1
    finished = any(line.startswith("beats ") for line in result.stdout.splitlines())
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    if not finished:
        errors.append(f"no end of test, exit code {result.returncode}")
    return blocks, bubbles, errors


def main():
    parser = argparse.ArgumentParser(description="Count output bubbles over random short LDPC code blocks.")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seeds", default="1-3")
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    seeds = seed_list(arguments.seeds)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(arguments.bench, arguments.out / f"seed{seed}", seed,
                                                      arguments.blocks), seeds))

    # Per seed
    table = defaultdict(lambda: [0, 0, 0])
    failures = 0
    examples = []
    for seed, (blocks, bubbles, errors) in zip(seeds, results):
        hit = [index for index in bubbles if index is not None]
        print(f"seed {seed:3d}: {len(blocks)} blocks, {len(hit)} with bubbles, "
              f"{sum(bubbles.values())} bubble cycles, {len(errors)} errors")
        for line in errors[:3]:
            print(f"  {line}")
        failures += len(errors) + sum(bubbles.values())
        for index, block in enumerate(blocks):
            _, _, ncb, _, _, _, qm, _, _, _, _, _ = block
            band = next(band for band in BANDS if band[0] <= ncb <= band[1])
            entry = table[(qm, band)]
            entry[0] += 1
            entry[1] += int(index in bubbles)
            entry[2] += bubbles.get(index, 0)
            if index in bubbles and len(examples) < 12:
                examples.append((seed, index, block, bubbles[index]))

    # By Qm and Ncb
    print()
    print("Qm  Ncb          blocks  bubbled  cycles")
    for (qm, band), (count, bubbled, cycles) in sorted(table.items()):
        print(f"{qm:2d}  {band[0]:4d}-{band[1]:<4d}  {count:7d}  {bubbled:7d}  {cycles:6d}")
    total = [sum(entry[column] for entry in table.values()) for column in range(3)]
    print(f"all              {total[0]:7d}  {total[1]:7d}  {total[2]:6d}")

    if examples:
        print()
        print("seed block  A     BG rv Qm N_L LBRM  Ncb   k0     E  bubbles")
        for seed, index, block, count in examples:
            _, _, ncb, _, k0, e, qm, layers, bg, tbs, rv, lbrm = block
            print(f"{seed:4d} {index:5d}  {tbs:4d}  {bg}  {rv}  {qm:2d}  {layers}  {lbrm}    "
                  f"{ncb:4d}  {k0:4d}  {e:5d}  {count}")

    print()
    print("SWEEP PASS" if failures == 0 else "SWEEP FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

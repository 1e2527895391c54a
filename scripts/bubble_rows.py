#!/usr/bin/env python3
# ============================================================================
# bubble_rows.py -- bench cases at other LDPC row units
# ============================================================================

# The bench passes its ROW_UNITS to the design only when BENCH_ROW_UNITS is
# defined, so that sign-off runs keep the design's default.

import argparse
import subprocess
import sys
import time
from pathlib import Path

from cycle_record import ROOT, build

# nr_qm one TB at a time for its output bubbles, and family_change in pairs
# for its idle cycles
RUNS = {
    "nr_qm":         (["+case=nr_qm", "+alone=1", "+bubbles_shown=1000"], ("output bubble:",)),
    "family_change": (["+case=family_change", "+pairs=1"], ("family change ", "FIGURE family_change")),
}


def main():
    parser = argparse.ArgumentParser(description="Run a bench case at other row-unit settings.")
    parser.add_argument("--case", choices=sorted(RUNS), default="nr_qm")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "bubble_rows")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--units", type=int, nargs="+", default=[1, 3])
    arguments = parser.parse_args()

    plusargs, shown = RUNS[arguments.case]
    failures = 0
    for units in arguments.units:
        folder = arguments.build / f"units{units}"
        folder.mkdir(parents=True, exist_ok=True)

        start = time.monotonic()
        bench = build(folder / "obj", arguments.jobs, ["-DBENCH_ROW_UNITS", f"-GROW_UNITS={units}"])
        built = time.monotonic() - start

        start = time.monotonic()
        result = subprocess.run([str(bench), "+verilator+seed+1", *plusargs, "+period_ns=1"],
                                cwd=ROOT, capture_output=True, text=True, timeout=900)
        ran = time.monotonic() - start
        (folder / "run.log").write_text(result.stdout + result.stderr)

        lines = result.stdout.splitlines()
        passed = (result.returncode == 0 and "BENCH PASS" in lines and f"LDPC row units {units}" in lines
                  and not any(line.startswith("BENCH FAIL") for line in lines))
        summary = next((line for line in lines if line.startswith("output bubbles:")), "no bubble summary printed")
        print(f"{'passed' if passed else 'FAILED'}  row units {units}: built in {built:.0f} s, ran in {ran:.1f} s, {summary}")
        for line in lines:
            if line.startswith(shown) or line.startswith("BENCH FAIL"):
                print(f"    {line}")
        if not passed:
            failures += 1

    print(f"bubble_rows: {arguments.case} failed at {failures} of {len(arguments.units)} row-unit settings, "
          f"logs in {arguments.build}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

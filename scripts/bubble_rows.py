#!/usr/bin/env python3
# ============================================================================
# bubble_rows.py -- bench cases at other LDPC row units
# ============================================================================

# The bench passes its ROW_UNITS to the design only when BENCH_ROW_UNITS is
# defined, so that sign-off runs keep the design's default.

import argparse
import fcntl
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from cycle_record import ROOT, build

# nr_qm one TB at a time for its output bubbles, and the family-change
# cases in pairs for their idle cycles
FAMILY_LINES = ("family change ", "FIGURE family_change")
RUNS = {
    "nr_qm":               (["+case=nr_qm", "+alone=1", "+bubbles_shown=1000"], ("output bubble:",)),
    "family_change":       (["+case=family_change", "+pairs=1"], FAMILY_LINES),
    "family_change_multi": (["+case=family_change_multi", "+pairs=1"], FAMILY_LINES),
}


# Builds of one row-unit setting share a folder across make targets. The
# lock keeps two targets from building into it at once, and Verilator skips
# a build whose sources and outputs are unchanged.
def build_units(folder, units, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build(folder / "obj", jobs, ["-DBENCH_ROW_UNITS", f"-GROW_UNITS={units}"])


def run_case(bench, case, units, log):
    plusargs, _ = RUNS[case]
    start = time.monotonic()
    result = subprocess.run([str(bench), "+verilator+seed+1", *plusargs, "+period_ns=1"],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    passed = (result.returncode == 0 and "BENCH PASS" in lines and f"LDPC row units {units}" in lines
              and not any(line.startswith("BENCH FAIL") for line in lines))
    return passed, time.monotonic() - start, lines


def main():
    parser = argparse.ArgumentParser(description="Run bench cases at other row-unit settings.")
    parser.add_argument("--case", choices=sorted(RUNS), nargs="+", default=["nr_qm"])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "bubble_rows")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--units", type=int, nargs="+", default=[1, 3])
    arguments = parser.parse_args()

    benches = {}
    for units in arguments.units:
        start = time.monotonic()
        benches[units] = build_units(arguments.build / f"units{units}", units, arguments.jobs)
        print(f"row units {units}: built in {time.monotonic() - start:.0f} s")

    # Runs of every case and setting, at most --jobs at a time
    runs = [(case, units) for units in arguments.units for case in arguments.case]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = pool.map(lambda run: run_case(benches[run[1]], run[0], run[1],
                                                arguments.build / f"units{run[1]}" / f"{run[0]}.log"), runs)

    failures = 0
    for (case, units), (passed, ran, lines) in zip(runs, results):
        summary = next((line for line in lines if line.startswith("output bubbles:")), "no bubble summary printed")
        print(f"{'passed' if passed else 'FAILED'}  {case} at row units {units}: ran in {ran:.1f} s, {summary}")
        for line in lines:
            if line.startswith(RUNS[case][1]) or line.startswith("BENCH FAIL"):
                print(f"    {line}")
        if not passed:
            failures += 1

    print(f"bubble_rows: {failures} of {len(runs)} runs failed ({', '.join(arguments.case)} at row units "
          f"{', '.join(str(units) for units in arguments.units)}), logs in {arguments.build}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

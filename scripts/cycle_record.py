#!/usr/bin/env python3
# ============================================================================
# cycle_record.py -- writes the bench's cycle records in tests/cycles/
# ============================================================================
#
# Builds the top-level bench on the RTL with Verilator, runs every case of
# tests/cases in the steady setting (out_tready high, no reset, no register
# traffic, no gaps; the family-change cases also with +pairs=1) with
# +cycles=write, and writes the lines that the bench prints to
# tests/cycles/<case>[_pairs].hex, which the bench then compares in every
# steady run (tb/channel_encoder_tb.sv, "Cycle record"). Run it only after a
# change that is meant to move the RTL's cycle timing, and say so in the
# commit.
#
#   python3 scripts/cycle_record.py [--build build/cycle_record] [--jobs 4]
#
# With --check it writes nothing: every steady run must match its committed
# record, and the bench must fail on a copy of the smoke record with one
# cycle changed (the check's fail-once test).

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RECORDS = ROOT / "tests" / "cycles"

# The runs that get a record: each case as it stands, and the family-change
# cases in pairs
GROUPED = {"family_change": "pairs", "family_change_multi": "pairs"}


def build(folder, jobs, options=()):
    design = json.loads((ROOT / "design.json").read_text())
    models = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    files = [str(path) for path in models]
    for pattern in design["files"] + design["bench"]["files"]:
        for path in sorted(ROOT.glob(pattern)):
            if str(path) not in files:
                files.append(str(path))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "-O1",
               "--Mdir", str(folder), "--top-module", design["bench"]["top"], "-o", "bench",
               "-j", str(jobs), f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}", *options] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder.parent / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"cycle_record: the bench did not build, see {folder.parent / 'build.log'}")
        sys.exit(1)
    return folder / "bench"


def run(bench, plusargs, log):
    result = subprocess.run([str(bench), "+verilator+seed+1", *plusargs, "+period_ns=1"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith("cycle record:") or line.startswith("BENCH FAIL cycle record:")]
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
    return passed, lines[-1] if lines else "no cycle record line"


def main():
    parser = argparse.ArgumentParser(description="Write or check the bench's cycle records.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "cycle_record")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed records and fail once on an altered record")
    arguments = parser.parse_args()

    arguments.build.mkdir(parents=True, exist_ok=True)
    if not arguments.check:
        RECORDS.mkdir(exist_ok=True)
    bench = build(arguments.build / "obj", arguments.jobs)

    runs = []
    for case in sorted(path.name for path in CASES.iterdir() if path.is_dir()):
        runs.append([f"+case={case}"])
        if case in GROUPED:
            runs.append([f"+case={case}", f"+{GROUPED[case]}=1"])

    failures = 0
    for plusargs in runs:
        name = ",".join(argument.lstrip("+") for argument in plusargs)
        extra = [] if arguments.check else ["+cycles=write"]
        log = arguments.build / f"{name}.log"
        passed, line = run(bench, plusargs + extra, log)
        wanted = "match" if arguments.check else "printed"
        passed = passed and wanted in line
        if passed and not arguments.check:
            case = plusargs[0].split("=", 1)[1]
            record = RECORDS / (case + (f"_{GROUPED[case]}" if len(plusargs) > 1 else "") + ".hex")
            values = [text.split(": ", 1)[1] for text in log.read_text().splitlines()
                      if text.startswith("cycle record line: ")]
            count = int(line.split()[2])
            if len(values) != count or f"for tests/cycles/{record.name}" not in line:
                passed = False
                line = f"{len(values)} lines printed for {count} transport blocks ({line})"
            else:
                header = [f"// Generated by scripts/cycle_record.py from the bench's run {' '.join(plusargs)} +cycles=write:",
                          "// one line per transport block with output, in output order: {first beat's cycle,",
                          "// last beat's cycle, sum of its beats' cycles modulo 2**32}, from the start of traffic"]
                record.write_text("\n".join(header + values) + "\n")
                line = f"{count} transport blocks written to {record.relative_to(ROOT)}"
        verb = "matched" if arguments.check else "written"
        print(f"{verb if passed else 'FAILED '}  {' '.join(plusargs):36s} {line}")
        if not passed:
            failures += 1

    if arguments.check:
        # Fail-once test: the smoke record with the first block's first cycle one later
        altered = arguments.build / "altered"
        altered.mkdir(exist_ok=True)
        lines = (RECORDS / "smoke.hex").read_text().splitlines()
        first = next(index for index, line in enumerate(lines) if line and not line.startswith("//"))
        value = int(lines[first][:8], 16) + 1
        lines[first] = f"{value:08x}" + lines[first][8:]
        (altered / "smoke.hex").write_text("\n".join(lines) + "\n")
        passed, line = run(bench, ["+case=smoke", f"+cycle_dir={altered}"], arguments.build / "altered.log")
        caught = not passed and "differ" in line
        print(f"{'failed as it must' if caught else 'NOT CAUGHT'}  altered smoke record: {line}")
        if not caught:
            failures += 1
        runs.append(["altered"])

    if failures:
        print(f"cycle_record: {failures} of {len(runs)} runs failed, logs in {arguments.build}")
        return 1
    if arguments.check:
        print(f"cycle_record: {len(runs) - 1} records matched and the altered record failed")
    else:
        print(f"cycle_record: {len(runs)} records in {RECORDS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# layout_figures.py -- layout figures over every corner and mode
# ============================================================================

import argparse
import os
import subprocess
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL_SCRIPT  = os.path.join(PROJECT_DIR, "scripts", "layout_figures.tcl")

HEADER   = ["figure", "corner", "mode", "clock", "group", "value", "limit", "status", "pins", "note"]
STATUSES = ("PASS", "FAIL", "info")

# Read from the database alone, so they are kept from one session only
LAYOUT_FIGURES = ("l_area_um2", "cell_area_um2", "macro_area_um2", "utilisation_pct",
                  "logic_cells", "slvt_count_pct", "slvt_area_pct")


def number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def read_session(path, corner, mode):
    """Rows of one session's CSV. Raises ValueError on any line that does not parse."""
    if not os.path.isfile(path):
        raise ValueError("%s was not written" % path)
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split(",") != HEADER:
        raise ValueError("%s:1: unexpected header" % path)

    rows = []
    complete = False
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        where = "%s:%d" % (path, index)
        if complete:
            raise ValueError("%s: line after the end marker" % where)
        if len(fields) != len(HEADER):
            raise ValueError("%s: %d fields, expected %d" % (where, len(fields), len(HEADER)))
        row = dict(zip(HEADER, fields))
        if (row["corner"], row["mode"]) != (corner, mode):
            raise ValueError("%s: row of %s %s in the %s %s session" % (where, row["corner"], row["mode"], corner, mode))
        if row["status"] not in STATUSES:
            raise ValueError("%s: status %r" % (where, row["status"]))
        if row["figure"] == "complete":
            if int(row["value"]) != len(rows):
                raise ValueError("%s: %s rows written, %d read" % (where, row["value"], len(rows)))
            complete = True
            continue
        if row["figure"] == "parasitics":
            if row["value"] not in ("extracted", "estimated"):
                raise ValueError("%s: parasitics %r" % (where, row["value"]))
        elif not number(row["value"]):
            raise ValueError("%s: value %r is not a number" % (where, row["value"]))
        rows.append(row)
    if not complete:
        raise ValueError("%s: no end marker, so the session stopped early" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Layout figures of the channel encoder")
    parser.add_argument("--odb", default=os.environ.get("FIGURES_ODB") or
                        os.path.join(PROJECT_DIR, "build", "flow", "results", "6_final.odb"))
    parser.add_argument("--spef", default=os.environ.get("FIGURES_SPEF", ""))
    parser.add_argument("--out", default=os.environ.get("FIGURES_DIR") or os.path.join(PROJECT_DIR, "build", "figures"))
    parser.add_argument("--func-sdc", default=os.path.join(PROJECT_DIR, "constraints", "func.sdc"))
    parser.add_argument("--shift-sdc", default=os.path.join(PROJECT_DIR, "constraints", "shift.sdc"))
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--slvt-max-pct", default=os.environ.get("FIGURES_SLVT_MAX_PCT", "25"))
    parser.add_argument("--clock-slew-ps", default=os.environ.get("FIGURES_CLOCK_SLEW_PS", "60"))
    parser.add_argument("--threads", default="2")
    options = parser.parse_args()

    odb = os.path.abspath(options.odb)
    out = os.path.abspath(options.out)
    if not os.path.isfile(odb):
        print("layout_figures: cannot run: no database %s" % odb)
        return 2
    os.makedirs(out, exist_ok=True)

    # ========================================================================
    # Sessions
    # ========================================================================

    # One corner per OpenROAD session, so no figure mixes two corners
    sdc_files = {"func": options.func_sdc, "shift": options.shift_sdc}
    rows = []
    problems = []
    for corner in options.corners.split():
        for mode in options.modes.split():
            environment = dict(os.environ,
                               FIGURES_ODB=odb,
                               FIGURES_SPEF=os.path.abspath(options.spef) if options.spef else "",
                               FIGURES_DIR=out,
                               FIGURES_CORNER=corner,
                               FIGURES_MODE=mode,
                               FIGURES_SDC=os.path.abspath(sdc_files.get(mode, mode)),
                               FIGURES_SLVT_MAX_PCT=options.slvt_max_pct,
                               FIGURES_CLOCK_SLEW_PS=options.clock_slew_ps)
            session_dir = os.path.join(out, "%s_%s" % (corner, mode))
            os.makedirs(session_dir, exist_ok=True)
            csv_path = os.path.join(session_dir, "figures.csv")
            if os.path.exists(csv_path):
                os.remove(csv_path)
            log_path = os.path.join(session_dir, "openroad.log")

            print("layout_figures: %s %s" % (corner, mode), flush=True)
            with open(log_path, "w") as log:
                status = subprocess.call(["openroad", "-no_init", "-exit", "-threads", options.threads, TCL_SCRIPT],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment)
            with open(log_path) as log:
                for line in log:
                    if line.startswith("layout_figures:"):
                        print("  " + line.split(":", 1)[1].strip())

            if status == 2:
                problems.append("%s %s could not run (%s)" % (corner, mode, log_path))
                continue
            try:
                session_rows = read_session(csv_path, corner, mode)
            except ValueError as error:
                problems.append("%s %s: %s (exit %d, %s)" % (corner, mode, error, status, log_path))
                continue
            failed = any(row["status"] == "FAIL" for row in session_rows)
            if status != (1 if failed else 0):
                problems.append("%s %s exited %d with %s failing figures" % (corner, mode, status, "some" if failed else "no"))
            rows.extend(session_rows)

    # ========================================================================
    # Merge and report
    # ========================================================================

    kept = []
    layout = {}
    for row in rows:
        if row["figure"] in LAYOUT_FIGURES:
            if row["figure"] in layout:
                if layout[row["figure"]]["value"] != row["value"]:
                    problems.append("%s differs between sessions" % row["figure"])
                continue
            row = dict(row, corner="-", mode="-")
            layout[row["figure"]] = row
        kept.append(row)

    merged_path = os.path.join(out, "layout_figures.csv")
    with open(merged_path, "w") as merged:
        merged.write(",".join(HEADER) + "\n")
        for row in kept:
            merged.write(",".join(row[key] for key in HEADER) + "\n")

    if kept:
        print()
        print("%-20s %-6s %-6s %-8s %-6s %10s %8s %-6s %7s  %s" % tuple(HEADER))
        for row in kept:
            print("%-20s %-6s %-6s %-8s %-6s %10s %8s %-6s %7s  %s" % tuple(row[key] for key in HEADER))
        print()
    print("layout_figures: %s" % merged_path)

    failed = [row for row in kept if row["status"] == "FAIL"]
    for problem in problems:
        print("layout_figures: cannot run: %s" % problem)
    if problems:
        return 2
    if failed:
        print("layout_figures: %d figures over their bar" % len(failed))
        return 1
    print("layout_figures: every figure within its bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())

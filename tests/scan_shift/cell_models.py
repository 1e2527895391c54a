#!/usr/bin/env python3
# ============================================================================
# cell_models.py -- ASAP7 cell models from the kit Liberty and LEF
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

GROUPS     = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def liberty_files(platform):
    files = []
    for suffix, threshold in THRESHOLDS.items():
        for group in GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, threshold))
            found = sorted(glob.glob(pattern))
            if not found:
                sys.exit("cell_models.py: no Liberty file matches %s" % pattern)
            files.append(found[0])
    return files


def physical_cells(platform):
    """LEF cells that have supply pins only (taps, fillers, decaps)."""
    cells = []
    for suffix in THRESHOLDS:
        pattern = os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_*.lef" % suffix)
        for path in sorted(glob.glob(pattern)):
            name = None
            signals = 0
            pin_use = None
            with open(path) as lef:
                for line in lef:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "MACRO":
                        name, signals = fields[1], 0
                    elif fields[0] == "PIN":
                        pin_use = "SIGNAL"
                    elif fields[0] == "USE" and pin_use is not None:
                        pin_use = fields[1]
                    elif fields[0] == "END" and len(fields) > 1 and name is not None:
                        if fields[1] == name:
                            if signals == 0:
                                cells.append(name)
                            name = None
                        elif pin_use is not None:
                            if pin_use not in ("POWER", "GROUND"):
                                signals += 1
                            pin_use = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()

    # Functional models
    commands = ["read_liberty -ignore_miss_func %s" % path for path in liberty_files(options.platform)]
    commands.append("write_verilog -noattr %s" % options.output)
    log = os.path.splitext(options.output)[0] + ".yosys.log"
    subprocess.run([options.yosys, "-q", "-l", log, "-p", "; ".join(commands)], check=True)

    with open(options.output) as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.MULTILINE))
    if not modelled:
        sys.exit("cell_models.py: Yosys wrote no cell model")

    # Empty modules for cells without logic
    empty = [name for name in physical_cells(options.platform) if name not in modelled]
    with open(options.output, "a") as handle:
        for name in empty:
            handle.write("\nmodule %s;\nendmodule\n" % name)

    print("cell_models.py: %d cells from Liberty, %d without logic, in %s" %
          (len(modelled), len(empty), options.output))


if __name__ == "__main__":
    main()

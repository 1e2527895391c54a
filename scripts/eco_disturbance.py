#!/usr/bin/env python3
# ============================================================================
# eco_disturbance.py -- instances the ECO added, moved or resized
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# Flops, latches and clock gates by master name
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

# Fill is removed and placed again around every change, so it is not counted
FILL_TYPES = ("CORE_SPACER",)

HEADER = ["change", "instance", "master", "base_master", "base_x_um", "base_y_um",
          "eco_x_um", "eco_y_um", "clock_cell", "flop"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed base database")
    parser.add_argument("eco", help="routed ECO database")
    parser.add_argument("--list", required=True, help="CSV list to write")
    parser.add_argument("--run", default="", help="run named in the list's header")
    parser.add_argument("--limit-pct", type=float, default=2.0,
                        help="added and moved cells against the base's standard cells")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"], help="clock ports")
    return parser.parse_args()


# ============================================================================
# Database reading
# ============================================================================

def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("%s holds no block" % path)
    return chip.getBlock()


def clock_cells(block, clocks):
    """Names of the cells between the clock ports and their sinks."""
    cells = set()
    seen = set()
    pending = []
    for name in clocks:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise ValueError("no clock port %s" % name)
        pending.append(bterm.getNet())

    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                continue
            cells.add(inst.getName())
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    pending.append(other.getNet())
    return cells


def snapshot(block, clocks):
    """Every instance with its master, place and kind."""
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        cells[inst.getName()] = {
            "master": master.getName(),
            "type": master.getType(),
            "x": x / dbu,
            "y": y / dbu,
            "orient": inst.getOrient(),
            "macro": master.isBlock(),
            "flop": bool(SEQUENTIAL.match(master.getName())),
        }
    return cells, clock_cells(block, clocks)


# ============================================================================
# Comparison
# ============================================================================

def standard(cell):
    return not cell["macro"] and cell["type"] not in FILL_TYPES


def compare(base, eco):
    base_cells, base_clock = base
    eco_cells, eco_clock = eco
    changes = []

    for name, cell in eco_cells.items():
        if not standard(cell) and not cell["macro"]:
            continue
        old = base_cells.get(name)
        if old is None:
            changes.append(("added", name, None, cell))
            continue
        if (old["x"], old["y"], old["orient"]) != (cell["x"], cell["y"], cell["orient"]):
            changes.append(("moved", name, old, cell))
        if old["master"] != cell["master"]:
            changes.append(("resized", name, old, cell))

    for name, cell in base_cells.items():
        if (standard(cell) or cell["macro"]) and name not in eco_cells:
            changes.append(("removed", name, cell, None))
    return changes


def rules(changes, base, eco, limit_pct):
    """Broken rules, as lines of text, and the counts."""
    base_cells, base_clock = base
    eco_cells, eco_clock = eco
    counts = {kind: 0 for kind in ("added", "moved", "resized", "removed")}
    broken = []

    for kind, name, old, new in changes:
        counts[kind] += 1
        cell = new or old
        if name in base_clock or name in eco_clock:
            broken.append("clock cell %s %s (%s)" % (name, kind, cell["master"]))
        if cell["macro"] and kind != "resized":
            broken.append("SRAM %s %s" % (name, kind))
        if cell["flop"] and kind in ("added", "moved", "removed"):
            broken.append("flop %s %s" % (name, kind))

    total = sum(1 for cell in base_cells.values() if standard(cell))
    disturbed = counts["added"] + counts["moved"]
    limit = total * limit_pct / 100.0
    if disturbed > limit:
        broken.append("%d cells added or moved against %.0f (%.1f%% of %d)"
                      % (disturbed, limit, limit_pct, total))
    return broken, counts, total, disturbed, limit


# ============================================================================
# List
# ============================================================================

def shown(path):
    """A path inside the project relative to it, any other in full."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def write_list(path, changes, summary, base_path, eco_path, run):
    counts, total, disturbed, limit, limit_pct, broken, clock_count = summary
    with open(path, "w") as stream:
        stream.write("# Instances that the ECO added, moved, resized or removed\n")
        stream.write("# Generated by scripts/eco_disturbance.py, run %s\n" % (run or "not named"))
        stream.write("# Base %s\n# ECO  %s\n" % (shown(base_path), shown(eco_path)))
        stream.write("# Standard cells in the base: %d (fill and macros not counted)\n" % total)
        stream.write("# Added %d, moved %d: %d of %.0f allowed (%.1f%%), %.3f%% of the base\n"
                     % (counts["added"], counts["moved"], disturbed, limit, limit_pct,
                        100.0 * disturbed / total if total else 0.0))
        stream.write("# Resized %d, removed %d, clock cells in the base %d\n"
                     % (counts["resized"], counts["removed"], clock_count))
        stream.write("# Rules broken: %d\n" % len(broken))
        stream.write(",".join(HEADER) + "\n")
        for kind, name, old, new in sorted(changes, key=lambda change: (change[0], change[1])):
            cell = new or old
            row = [kind, name,
                   new["master"] if new else "",
                   old["master"] if old else "",
                   "%.3f" % old["x"] if old else "", "%.3f" % old["y"] if old else "",
                   "%.3f" % new["x"] if new else "", "%.3f" % new["y"] if new else "",
                   "yes" if cell.get("clock") else "no",
                   "yes" if cell["flop"] else "no"]
            stream.write(",".join(row) + "\n")


def main():
    args = arguments()

    # The odb module lives in OpenROAD's own interpreter
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python",
                   os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    for path in (args.base, args.eco):
        if not os.path.isfile(path):
            print("eco_disturbance: cannot run: no database %s" % path)
            return 2
    try:
        base = snapshot(read_block(args.base), args.clocks)
        eco = snapshot(read_block(args.eco), args.clocks)
    except (ValueError, RuntimeError) as error:
        print("eco_disturbance: cannot run: %s" % error)
        return 2

    changes = compare(base, eco)
    for kind, name, old, new in changes:
        for cell in (old, new):
            if cell is not None:
                cell["clock"] = name in base[1] or name in eco[1]
    broken, counts, total, disturbed, limit = rules(changes, base, eco, args.limit_pct)
    summary = (counts, total, disturbed, limit, args.limit_pct, broken, len(base[1]))
    write_list(args.list, changes, summary, args.base, args.eco, args.run)

    for line in broken:
        print("FAIL  %s" % line)
    print("eco_disturbance: %d standard cells in the base, %d added, %d moved (%d of %.0f allowed), "
          "%d resized, %d removed, %d clock cells" % (total, counts["added"], counts["moved"],
                                                      disturbed, limit, counts["resized"],
                                                      counts["removed"], len(base[1])))
    print("eco_disturbance: %s, list in %s" % ("FAIL" if broken else "PASS", args.list))
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())

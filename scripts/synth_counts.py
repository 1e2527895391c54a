#!/usr/bin/env python3
# ============================================================================
# synth_counts.py -- cell counts of synthesised netlists
# ============================================================================

import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD's own interpreter
    sys.exit(subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]))

TARGET_CELLS = 50000
NOT_LOGIC    = re.compile(r"^(BUF|HB|TIEHI|TIELO)")

if len(sys.argv) < 2:
    sys.exit("usage: synth_counts.py FLOW_DIR...")

rows = []
for flow_dir in sys.argv[1:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(flow_dir, "results", "1_synth.odb"))
    block = db.getChip().getBlock()
    dbu   = block.getDbUnitsPerMicron()

    cells = logic = flops = slvt = macros = 0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        name = master.getName()
        cells += 1
        cell_area += master.getWidth() * master.getHeight() / float(dbu * dbu)
        if not NOT_LOGIC.match(name):
            logic += 1
        if name.startswith("DFF"):
            flops += 1
        if name.endswith("_SL"):
            slvt += 1
    rows.append((flow_dir, cells, logic, flops, slvt, macros, cell_area))

print("flow_dir,cells,logic_cells,flops,slvt_pct,macros,cell_area_um2")
for flow_dir, cells, logic, flops, slvt, macros, cell_area in rows:
    print("%s,%d,%d,%d,%.1f,%d,%.0f" % (flow_dir, cells, logic, flops, 100.0 * slvt / cells, macros, cell_area))

nearest = min(rows, key=lambda row: abs(row[1] - TARGET_CELLS))
print("nearest to %d cells: %s (%d)" % (TARGET_CELLS, nearest[0], nearest[1]))

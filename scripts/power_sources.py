#!/usr/bin/env python3
# ============================================================================
# power_sources.py -- bump feed points on the M9 mesh
# ============================================================================

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD's own interpreter
    status = subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(status)

BUMP_PITCH_UM = 50.0
LAYER         = "M9"

# Each rail has its own 50 um grid of bumps, and the two grids are offset
# by half a pitch in both directions
RAIL_OFFSETS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

database_path, output_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()
die   = block.getDieArea()

lines = [
    "# " + "=" * 76,
    "# power_sources.toml -- bump feed points, written by scripts/power_sources.py",
    "# " + "=" * 76,
    "",
    "# Each point is a bump on its rail's 50 um grid, moved across the M9 straps",
    "# to the nearest strap of that rail",
    "[power.sources]",
]

for rail, (offset_x, offset_y) in RAIL_OFFSETS.items():
    net = block.findNet(rail)
    if net is None:
        sys.exit("power_sources: no net %s in %s" % (rail, database_path))
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                straps.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit("power_sources: %s has no %s straps" % (rail, LAYER))

    points = []
    y = offset_y
    while y < die.yMax() / dbu:
        x = offset_x
        while x < die.xMax() / dbu:
            crossing = [strap for strap in straps if strap[2] <= y <= strap[3]]
            if crossing:
                nearest = min(crossing, key=lambda strap: abs((strap[0] + strap[1]) / 2 - x))
                center  = (nearest[0] + nearest[1]) / 2
                if abs(center - x) <= BUMP_PITCH_UM / 4:
                    points.append((center, y))
            x += BUMP_PITCH_UM
        y += BUMP_PITCH_UM
    if not points:
        sys.exit("power_sources: no bump of %s lands on its straps" % rail)
    entries = ", ".join('["%s", %.3f, %.3f]' % (LAYER, px, py) for px, py in points)
    lines.append("%s = [%s]" % (rail, entries))
    print("power_sources: %d bumps on %s" % (len(points), rail))

with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")

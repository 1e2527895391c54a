#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- placed design against the floorplan and scan targets
# ============================================================================

import math
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD's own interpreter
    status = subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(status)

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ASPECT          = 1.3
NOTCH_WIDTH     = 0.35
NOTCH_HEIGHT    = 0.40
CORRIDOR_UM     = 10.8
ROUTING_LAYERS  = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS   = ("M8", "M9")
LEGAL_ORIENTS   = ("R0", "MY", "MX", "R180")
BUFFER_PATTERN  = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
PORT_SIDES = (
    (re.compile(r"^(desc|pld)_"), "west"),
    (re.compile(r"^(clk|rst_n|reg_|scan_)"), "south"),
    (re.compile(r"^out_"), "notch"),
)

# Taps, buffering and repair may add up to ten points to the starting 46%
START_UTIL      = 0.46
MAX_PLACED_UTIL = 0.56

results = []


def check(name, passed, detail):
    results.append(passed)
    print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def make_variable(name):
    with open(os.path.join(PROJECT_DIR, "flow", "config.mk")) as config:
        for line in config:
            found = re.match(r"\s*export\s+%s\s*:?=\s*(\S+)" % name, line)
            if found:
                return found.group(1)
    return None


# ============================================================================
# Database
# ============================================================================

if len(sys.argv) != 2:
    sys.exit("usage: check_floorplan.py PLACED.odb")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu   = block.getDbUnitsPerMicron()
die   = rect(block.getDieArea())
core  = rect(block.getCoreArea())
rows  = list(block.getRows())
site  = rows[0].getSite()

die_width  = die[2] - die[0]
die_height = die[3] - die[1]
margin     = core[0] - die[0]

# Notch as the flow draws it, snapped outward to the site and row grid
notch_x = die[0] + int(math.floor(0.65 * die_width / site.getWidth())) * site.getWidth()
notch_y = die[1] + int(math.floor(0.60 * die_height / site.getHeight())) * site.getHeight()
notch   = (notch_x, notch_y, die[2], die[3])
keepout = (notch_x - margin, notch_y - margin, die[2], die[3])
corridor = (core[2] - int(CORRIDOR_UM * dbu), core[1], core[2], keepout[1])

l_area = area(core) - area((keepout[0], keepout[1], core[2], core[3]))

# ============================================================================
# Outline
# ============================================================================

aspect = die_width / die_height
check("aspect", abs(aspect - ASPECT) < 0.01, "bounding box %.3f:1" % aspect)

notch_share = (area(notch) / float(die_width * die_height))
check("notch", abs(notch_share - NOTCH_WIDTH * NOTCH_HEIGHT) < 0.01,
      "northeast %.1f x %.1f um, %.1f%% of the box" %
      ((notch[2] - notch[0]) / dbu, (notch[3] - notch[1]) / dbu, 100 * notch_share))

in_notch = [row.getName() for row in rows if overlaps(rect(row.getBBox()), keepout)]
check("rows", not in_notch, "%d rows reach the notch" % len(in_notch))

blocked = any(rect(blockage.getBBox()) == keepout for blockage in block.getBlockages())
check("placement blockage", blocked, "notch keep-out blocked for placement")

obstructed = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and rect(box) == notch:
        obstructed.add(box.getTechLayer().getName())
routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
missing = [name for name in routing if name not in obstructed]
check("routing blockage", not missing, "notch obstructed on %d of %d layers" %
      (len(routing) - len(missing), len(routing)))

# ============================================================================
# Utilisation and keep-outs
# ============================================================================

cell_area    = 0
macro_area   = 0
notch_insts  = []
corridor_insts = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        continue
    box = rect(inst.getBBox())
    physical = master.getType().startswith("ENDCAP") or master.getType() == "CORE_WELLTAP"
    if master.isBlock():
        macro_area += area(box)
    else:
        cell_area += area(box)
        if overlaps(box, corridor) and not physical:
            corridor_insts.append(inst.getName())
    # Global placement spreads cells up to a few microns past a blockage edge,
    # so a cell counts by its centre. Legal placement is held outside the
    # margin band by the rows alone.
    centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    if inside(centre, notch) or (master.isBlock() and overlaps(box, keepout)):
        notch_insts.append(inst.getName())

utilisation = (cell_area + macro_area) / float(l_area)
check("utilisation", START_UTIL - 0.01 <= utilisation <= MAX_PLACED_UTIL,
      "%.1f%% of the L core (%.0f um2)" % (100 * utilisation, l_area / dbu / dbu))
check("notch cells", not notch_insts, "%d instances in the notch %s" % (len(notch_insts), notch_insts[:3]))
check("ECO corridor", not corridor_insts,
      "%d cells in the east corridor %s" % (len(corridor_insts), corridor_insts[:3]))

power_shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if overlaps(rect(shape), notch):
                power_shapes += 1
check("notch power", power_shapes == 0, "%d supply shapes in the notch" % power_shapes)

# ============================================================================
# Pins
# ============================================================================

wrong_side = []
out_order  = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((side for pattern, side in PORT_SIDES if pattern.match(name)), None)
    if side is None:
        wrong_side.append(name + " (no side)")
        continue
    bpins = list(bterm.getBPins())
    if not bpins:
        wrong_side.append(name + " (unplaced)")
        continue
    for bpin in bpins:
        for box in bpin.getBoxes():
            shape = rect(box)
            if box.getTechLayer().getName() not in ROUTING_LAYERS:
                wrong_side.append(name + " (layer)")
            if side == "west":
                good = shape[0] == die[0]
            elif side == "south":
                good = shape[1] == die[1]
            else:
                good = (shape[2] == notch[0] and shape[1] >= notch[1] and shape[3] <= die[3])
                out_order.append(((shape[1] + shape[3]) // 2, name))
            if not good or overlaps(shape, notch):
                wrong_side.append(name)
check("pin sides", not wrong_side, "%d ports off their edge %s" % (len(wrong_side), wrong_side[:4]))

expected_order = ["out_tdata[%d]" % bit for bit in range(64)] + ["out_tlast", "out_tready", "out_tvalid"]
placed_order = [name for _, name in sorted(out_order)]
check("output pin order", placed_order == expected_order,
      "out_tdata[0] southmost, out_tvalid northmost" if placed_order == expected_order
      else "found %s" % placed_order[:4])

# ============================================================================
# Macros
# ============================================================================

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
bad_macros = []
for index, inst in enumerate(macros):
    box = rect(inst.getBBox())
    if inst.getOrient() not in LEGAL_ORIENTS:
        bad_macros.append("%s %s" % (inst.getName(), inst.getOrient()))
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        bad_macros.append("%s %s" % (inst.getName(), inst.getPlacementStatus()))
    if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
        bad_macros.append(inst.getName() + " outside the core")
    for other in macros[index + 1:]:
        if overlaps(box, rect(other.getBBox())):
            bad_macros.append(inst.getName() + " overlaps " + other.getName())
check("macros", len(macros) == 11 and not bad_macros,
      "%d SRAMs, %d problems %s" % (len(macros), len(bad_macros), bad_macros[:3]))

# ============================================================================
# Scan
# ============================================================================

SCAN_FLOP       = re.compile(r"^SDFH\w*_ASAP7_75t_")
PLAIN_FLOP      = re.compile(r"^(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_")
INVERTER        = re.compile(r"^(CK)?INV\w*_ASAP7_75t_")
SYNC_STAGE      = re.compile(r"u_\w*sync\.stage_[12]\b")
SYNC_FIRST      = re.compile(r"u_\w*sync\.stage_1\b")
CHAINS          = 16
CHAIN_CLOCKS    = ["clk"] * (CHAINS - 1) + ["reg_clk"]
MAX_IMBALANCE   = 0.02


SOURCE_CACHE = {}


def source_port(net, through_gates=False):
    """Input port that drives a net, followed back through buffers and,
    for clock nets, through clock gates."""
    if net is None:
        return None
    key = (net.getName(), through_gates)
    if key not in SOURCE_CACHE:
        SOURCE_CACHE[key] = trace_source(net, through_gates)
    return SOURCE_CACHE[key]


def trace_source(net, through_gates):
    # An unbuffered scan enable has one net for every flop, and reading its
    # pins once for each of them took minutes, hence the cache above
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst   = driver.getInst()
        master = inst.getMaster().getName()
        if BUFFER_PATTERN.match(master):
            net = inst.findITerm("A").getNet()
        elif through_gates and master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def scan_targets(net):
    """Scan inputs and scan_out ports reached from a net through buffers
    and inverters."""
    found   = []
    pending = [net]
    seen    = {net.getName()}
    while pending:
        net = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            inst   = iterm.getInst()
            master = inst.getMaster().getName()
            pin    = iterm.getMTerm().getName()
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", inst))
            elif pin == "A" and (BUFFER_PATTERN.match(master) or INVERTER.match(master)):
                output = inst.findITerm("Y").getNet()
                if output is not None and output.getName() not in seen:
                    seen.add(output.getName())
                    pending.append(output)
    return found


def trace_chain(chain):
    """Flops from scan_in[chain] to scan_out[chain] in shift order, and the
    first fault found on the way."""
    bterm = block.findBTerm("scan_in[%d]" % chain)
    if bterm is None or bterm.getNet() is None:
        return [], "scan_in[%d] is not connected" % chain
    net     = bterm.getNet()
    where   = bterm.getName()
    flops   = []
    members = set()
    while True:
        targets = scan_targets(net)
        if len(targets) != 1:
            return flops, "%s reaches %d scan inputs" % (where, len(targets))
        kind, target = targets[0]
        if kind == "port":
            if target != "scan_out[%d]" % chain:
                return flops, "ends at %s" % target
            return flops, None if flops else "holds no flop"
        if target.getName() in members:
            return flops, "loops back to %s" % target.getName()
        members.add(target.getName())
        flops.append(target)
        where = target.getName()
        net   = target.findITerm("QN").getNet()
        if net is None:
            return flops, "%s has no QN net" % where


# Flops and enables
scan_flops   = []
sync_flops   = []
plain_flops  = []
loose_enable = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if SCAN_FLOP.match(master):
        scan_flops.append(inst)
    elif PLAIN_FLOP.match(master):
        if SYNC_STAGE.search(inst.getName()):
            sync_flops.append(inst)
        else:
            plain_flops.append(inst.getName())
    if SCAN_FLOP.match(master) or master.startswith("ICG"):
        if source_port(inst.findITerm("SE").getNet()) != "scan_en":
            loose_enable.append(inst.getName())
check("scan flops", bool(scan_flops) and not plain_flops,
      "%d SDFH, %d synchronizer flops, %d other plain flops %s" %
      (len(scan_flops), len(sync_flops), len(plain_flops), plain_flops[:3]))
check("scan enable", not loose_enable,
      "%d scan flops or clock gates whose SE is not driven from scan_en %s" %
      (len(loose_enable), loose_enable[:3]))

# Chains
chains = []
faults = []
for chain in range(CHAINS):
    flops, fault = trace_chain(chain)
    chains.append(flops)
    if fault is not None:
        faults.append("chain %d: %s" % (chain, fault))
check("scan chains", not faults, "%d of %d chains run from scan_in to scan_out %s" %
      (CHAINS - len(faults), CHAINS, faults[:2]))

owners = {}
for chain, flops in enumerate(chains):
    for inst in flops:
        owners.setdefault(inst.getName(), []).append(chain)
off_chain = [inst.getName() for inst in scan_flops if inst.getName() not in owners]
shared    = [name for name, owner in owners.items() if len(owner) > 1]
check("chain membership", not off_chain and not shared,
      "%d SDFH on no chain %s, %d on two" % (len(off_chain), off_chain[:2], len(shared)))

clock_of = {}
wrong_clock = []
for chain, flops in enumerate(chains):
    for inst in flops:
        net  = inst.findITerm("CLK").getNet()
        name = net.getName() if net is not None else None
        if name not in clock_of:
            clock_of[name] = source_port(net, through_gates=True)
        if clock_of[name] != CHAIN_CLOCKS[chain]:
            wrong_clock.append("%s on chain %d from %s" % (inst.getName(), chain, clock_of[name]))
check("chain clocks", not wrong_clock,
      "%d flops off their chain's clock (0 to %d on clk, %d on reg_clk) %s" %
      (len(wrong_clock), CHAINS - 2, CHAINS - 1, wrong_clock[:2]))

sync_ends = ["chain %d: %s" % (chain, flops[-1].getName())
             for chain, flops in enumerate(chains) if flops and SYNC_FIRST.search(flops[-1].getName())]
check("chain ends", not sync_ends, "%d chains end on a synchronizer's first stage %s" %
      (len(sync_ends), sync_ends[:2]))

core_lengths = [len(flops) for flops in chains[:CHAINS - 1]]
mean_length  = sum(core_lengths) / float(len(core_lengths))
imbalance    = max(abs(length - mean_length) for length in core_lengths) / max(mean_length, 1.0)
check("chain balance", mean_length > 0 and imbalance <= MAX_IMBALANCE,
      "core chains %d to %d flops, %.1f%% from their mean of %.1f" %
      (min(core_lengths), max(core_lengths), 100 * imbalance, mean_length))

# ============================================================================
# Routing layers
# ============================================================================

top_layer = make_variable("MAX_ROUTING_LAYER")
check("routing top layer", top_layer == ROUTING_LAYERS[-1], "MAX_ROUTING_LAYER = %s" % top_layer)

high_wires = 0
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
        continue
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in ROUTING_LAYERS:
                high_wires += 1
check("signal layers", high_wires == 0, "%d signal segments above %s" % (high_wires, ROUTING_LAYERS[-1]))
check("power mesh", all(name in supply_layers for name in SUPPLY_LAYERS),
      "supply straps on %s" % " ".join(sorted(supply_layers)))

# ============================================================================
# Summary
# ============================================================================

failed = results.count(False)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)

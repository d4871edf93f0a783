# ============================================================================
# check_spares.py -- spare group reach, contents and ties on a database
# ============================================================================

# Usage: openroad -python -exit scripts/check_spares.py FINAL.odb [REPORT]
# Environment: SPARES_USED (optional), the spares_used.txt of a metal-only
# ECO, one spare a line. Exits 1 on any failure; the last line is
# SPARE-CHECK PASS or FAIL.

import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np
import odb

REACH_UM = 150.0
AREA_BASE_UM2 = 875951.0
AREA_SHARE = 0.05

# Cells of one group by role and master
LAYOUT = {
    "tie_0": "sg13g2_tielo", "tie_1": "sg13g2_tielo", "tie_2": "sg13g2_tielo", "tie_3": "sg13g2_tielo",
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1",
    "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
    "ao21": "sg13g2_a21oi_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1", "buf4": "sg13g2_buf_4",
}
NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")

failures = []
lines = []


def say(text):
    lines.append(text)
    print(text)


def fail(text):
    failures.append(text)
    say("FAIL  " + text)


db = odb.dbDatabase.create()
try:
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
except Exception as exc:
    print("FAIL  cannot read %s: %s" % (sys.argv[1], exc))
    print("SPARE-CHECK FAIL")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()

# Spares that a metal fix put to use
used = set()
used_file = os.environ.get("SPARES_USED", "")
if used_file:
    try:
        with open(used_file) as stream:
            used = {line.split()[0] for line in stream if line.strip()}
    except OSError as exc:
        fail("cannot read the used-spare list %s: %s" % (used_file, exc))
    for name in sorted(used):
        if not NAME.match(name) or block.findInst(name) is None:
            fail("%s is listed as used but is no spare of the database" % name)

# ----------------------------------------------------------------------------
# Groups and contents
# ----------------------------------------------------------------------------

groups = defaultdict(dict)
for inst in block.getInsts():
    match = NAME.match(inst.getName())
    if match:
        groups[int(match.group(1))][match.group(2)] = inst

if not groups:
    fail("no spare group in the database")
    say("SPARE-CHECK FAIL")
    sys.exit(1)

masters = Counter()
area = 0.0
for index in range(max(groups) + 1):
    if index not in groups:
        fail("spare_g%03d is missing" % index)
        continue
    cells = groups[index]
    for role, master in LAYOUT.items():
        if role not in cells:
            fail("spare_g%03d_%s is missing" % (index, role))
        elif cells[role].getMaster().getName() != master:
            fail("spare_g%03d_%s is %s, not %s" % (index, role, cells[role].getMaster().getName(), master))
    for role, inst in cells.items():
        if role not in LAYOUT:
            fail("spare_g%03d_%s is no cell of the group" % (index, role))
        master = inst.getMaster()
        masters[master.getName()] += 1
        area += master.getWidth() * master.getHeight() / float(dbu * dbu)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("spare_g%03d_%s is %s, not fixed" % (index, role, inst.getPlacementStatus()))

say("groups %d, cells %d, area %.0f um2 (%.2f%% of %.0f um2)" %
    (len(groups), sum(masters.values()), area, 100 * area / AREA_BASE_UM2, AREA_BASE_UM2))
for master, count in sorted(masters.items()):
    say("  %-18s %5d" % (master, count))
if area > AREA_SHARE * AREA_BASE_UM2:
    fail("spare area %.0f um2 is over %.0f%% of %.0f um2" % (area, 100 * AREA_SHARE, AREA_BASE_UM2))

# ----------------------------------------------------------------------------
# Ties, clocks and chains
# ----------------------------------------------------------------------------

# A spare in use must drive a load, and a gate or flop must have an input
# off its group's ties. Its other inputs may stay on a tie as constants.
def check_used(inst, ties):
    name = inst.getName()
    used_masters[inst.getMaster().getName()] += 1
    off_tie = 0
    output_loads = 0
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isInputSignal():
            if net is None:
                fail("%s/%s floats" % (name, mterm.getName()))
            elif net.getName() not in ties:
                off_tie += 1
        elif iterm.isOutputSignal() and net is not None:
            output_loads += len([it for it in net.getITerms() if it.isInputSignal()]) + len(net.getBTerms())
    if output_loads == 0:
        fail("%s is listed as used but drives no load" % name)
    if inst.getMaster().getName() != "sg13g2_tielo" and off_tie == 0:
        fail("%s is listed as used but every input is still on its ties" % name)


# Every spare input must sit on a tie net of its own group, driven by
# that group's tie cell, and every output must be open. A flop's CLK or
# SCD on any other net puts it on a clock or in a chain.
floating = on_clock = in_chain = loaded = 0
used_masters = Counter()
for index, cells in groups.items():
    ties = {}
    for role, inst in cells.items():
        if role.startswith("tie_"):
            net = inst.findITerm("L_LO").getNet()
            if net is None:
                fail("spare_g%03d_%s drives no net" % (index, role))
                continue
            ties[net.getName()] = net
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if len(drivers) != 1 or net.getBTerms():
                fail("tie net %s has %d drivers" % (net.getName(), len(drivers)))
    for role, inst in cells.items():
        if inst.getName() in used:
            check_used(inst, ties)
            continue
        if role.startswith("tie_"):
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            label = "%s/%s" % (inst.getName(), mterm.getName())
            if iterm.isInputSignal():
                if net is None:
                    fail("%s floats" % label)
                    floating += 1
                elif net.getName() not in ties:
                    if mterm.getName() == "CLK":
                        fail("%s is on %s, not a tie of its group" % (label, net.getName()))
                        on_clock += 1
                    elif mterm.getName() in ("SCD", "SCE"):
                        fail("%s is on %s, not a tie of its group" % (label, net.getName()))
                        in_chain += 1
                    else:
                        fail("%s is on %s, not a tie of its group" % (label, net.getName()))
                        floating += 1
            elif iterm.isOutputSignal() and net is not None:
                if len(net.getITerms()) > 1 or net.getBTerms():
                    fail("%s drives %s" % (label, net.getName()))
                    loaded += 1

say("spare inputs off their tie: %d floating or foreign, %d clock, %d scan; outputs with loads: %d" %
    (floating, on_clock, in_chain, loaded))
say("spares in use: %d%s" % (sum(used_masters.values()),
                             "".join(", %s %d" % item for item in sorted(used_masters.items()))))

# ----------------------------------------------------------------------------
# Reach from every row site
# ----------------------------------------------------------------------------

def group_boxes(selected):
    boxes = []
    for cells in selected:
        xs0, ys0, xs1, ys1 = [], [], [], []
        for inst in cells.values():
            box = inst.getBBox()
            xs0.append(box.xMin())
            ys0.append(box.yMin())
            xs1.append(box.xMax())
            ys1.append(box.yMax())
        boxes.append((min(xs0), min(ys0), max(xs1), max(ys1)))
    return np.array(boxes, dtype=float)


def reach_of(boxes):
    worst = 0.0
    worst_at = None
    sites = beyond = 0
    histogram = Counter()
    for row in block.getRows():
        box = row.getBBox()
        site = row.getSite()
        step = row.getSpacing() or site.getWidth()
        xs = box.xMin() + step * np.arange(row.getSiteCount(), dtype=float) + site.getWidth() / 2.0
        y = (box.yMin() + box.yMax()) / 2.0
        dy = np.maximum(0, np.maximum(boxes[:, 1] - y, y - boxes[:, 3]))
        for start in range(0, len(xs), 4096):
            part = xs[start:start + 4096]
            dx = np.maximum(0, np.maximum(boxes[None, :, 0] - part[:, None], part[:, None] - boxes[None, :, 2]))
            reach = (dx + dy[None, :]).min(axis=1) / dbu
            sites += len(part)
            beyond += int((reach > REACH_UM).sum())
            top = int(np.argmax(reach))
            if reach[top] > worst:
                worst = float(reach[top])
                worst_at = (part[top] / dbu, y / dbu)
            histogram.update(np.minimum(reach // 25, 8).astype(int).tolist())
    return worst, worst_at, sites, beyond, histogram


worst, worst_at, sites, beyond, histogram = reach_of(group_boxes(groups.values()))
say("row sites %d, farthest from a group %.1f um at (%.1f, %.1f), beyond %.0f um: %d" %
    (sites, worst, worst_at[0], worst_at[1], REACH_UM, beyond))
say("sites by reach: " + ", ".join("%d-%d um %d" % (25 * k, 25 * k + 25, histogram[k]) for k in range(8)) +
    ", 200 um and more %d" % histogram[8])
if beyond:
    fail("%d row sites lie beyond %.0f um of every spare group" % (beyond, REACH_UM))

# Reach of the groups with no spare in use, a figure without a target
if used:
    free = [cells for cells in groups.values() if not any(inst.getName() in used for inst in cells.values())]
    worst, worst_at, sites, beyond, histogram = reach_of(group_boxes(free))
    say("free groups %d of %d: farthest row site %.1f um at (%.1f, %.1f), beyond %.0f um: %d" %
        (len(free), len(groups), worst, worst_at[0], worst_at[1], REACH_UM, beyond))

# ----------------------------------------------------------------------------
# Tie stubs
# ----------------------------------------------------------------------------

# Stub lengths and layers of the routed tie nets, for the ECO notes
layers = Counter()
longest = 0.0
routed = 0
for cells in groups.values():
    for role, inst in cells.items():
        if not role.startswith("tie_"):
            continue
        net = inst.findITerm("L_LO").getNet()
        wire = net.getWire() if net else None
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layers[decoder.getLayer().getName()] += 1
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layers[decoder.getTechVia().getName().split("_")[0]] += 1
        longest = max(longest, wire.getLength() / float(dbu))
if routed:
    say("tie nets routed %d, longest %.1f um, paths and vias by layer: %s" %
        (routed, longest, ", ".join("%s %d" % item for item in sorted(layers.items()))))
else:
    say("tie nets routed 0 (the database is not routed)")

say("note: spare flops are counted here, and apart from the registers in the scan flush, clock-gating and tree reports")
say("SPARE-CHECK " + ("FAIL" if failures else "PASS"))
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)

# ============================================================================
# eco_wire_report.py -- wire of the nets that a metal-only ECO rerouted
# ============================================================================

# Usage: openroad -python -exit scripts/eco_wire_report.py BASE.odb ECO.odb ECO_LOG
# ECO_LOG is the log of flow/eco_metal.tcl, whose changed_net lines name the
# rerouted nets. Prints the wire length of those nets by layer in both
# databases, and the count of vias, and ECO-WIRE DONE.

import re
import sys
from collections import Counter

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_by_layer(net, dbu):
    lengths = Counter()
    vias = Counter()
    wire = net.getWire() if net else None
    if wire is None:
        return lengths, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and layer is not None:
                lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / float(dbu)
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias[via.getName().split("_")[0]] += 1
            layer = decoder.getLayer().getName()
    return lengths, vias


def main(base_path, eco_path, log_path):
    names = []
    with open(log_path) as stream:
        for line in stream:
            match = re.match(r"^ECO-METAL changed_net\s+(\S+),", line)
            if match:
                names.append(match.group(1))
    if not names:
        sys.exit("eco_wire_report: no changed_net line in " + log_path)
    totals = {}
    for label, path in (("base", base_path), ("eco", eco_path)):
        block = load(path)
        dbu = block.getDbUnitsPerMicron()
        lengths = Counter()
        vias = Counter()
        missing = 0
        for name in names:
            net = block.findNet(name)
            if net is None:
                missing += 1
                continue
            net_lengths, net_vias = wire_by_layer(net, dbu)
            lengths.update(net_lengths)
            vias.update(net_vias)
        totals[label] = (lengths, vias, missing)
    layers = sorted(set(totals["base"][0]) | set(totals["eco"][0]))
    print("nets %d (absent from the base: %d, new nets)" % (len(names), totals["base"][2]))
    print("%-10s %12s %12s %12s" % ("layer", "base um", "eco um", "added um"))
    for layer in layers:
        before = totals["base"][0][layer]
        after = totals["eco"][0][layer]
        print("%-10s %12.1f %12.1f %+12.1f" % (layer, before, after, after - before))
    before = sum(totals["base"][0].values())
    after = sum(totals["eco"][0].values())
    print("%-10s %12.1f %12.1f %+12.1f" % ("total", before, after, after - before))
    for label in ("base", "eco"):
        print("vias %s: %s" % (label, ", ".join("%s %d" % item for item in sorted(totals[label][1].items()))))
    print("ECO-WIRE DONE")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: eco_wire_report.py BASE.odb ECO.odb ECO_LOG")
    main(*sys.argv[1:])

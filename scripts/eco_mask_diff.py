#!/usr/bin/env python3
# ============================================================================
# eco_mask_diff.py -- masks that differ between two chip GDS files
# ============================================================================

# Usage: eco_mask_diff.py START.gds ECO.gds [--top CELL] [--threads N]
# Environment: PDK_ROOT (the kit's layer table gives the layer names).
# Every GDS layer is one mask, with all its datatypes (drawing, fill, pin).
# Each layer and datatype is flattened and compared by XOR. Prints a line
# for each layer and datatype that differs, with the area and count of the
# XOR, and an ECO-MASKS line with the masks that differ. Exits 2 on
# anything it cannot read.

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def stop(message):
    print(f"FAIL  {message}")
    print("ECO-MASKS FAIL  comparison did not run")
    sys.exit(2)


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_TABLE)
    if not os.path.isfile(path):
        stop(f"layer table {path} not found (PDK_ROOT not set?)")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        if "." in name and "/" in source:
            number = int(source.split("@")[0].split("/")[0])
            names.setdefault(number, name.split(".")[0])
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        stop(f"layout {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        stop(f"{path} has no cell {top_name}")
    return layout


def main():
    parser = argparse.ArgumentParser(description="masks that differ between two chip GDS files")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--top", default="roc_chip")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if db is None:
        stop(f"klayout Python module not found for {sys.executable}")
    started = time.time()
    names = layer_names()
    start = read_layout(arguments.start, arguments.top)
    eco = read_layout(arguments.eco, arguments.top)
    if abs(start.dbu - eco.dbu) > 1e-12:
        stop(f"database units differ: {start.dbu} and {eco.dbu}")

    pairs = set()
    for layout in (start, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = arguments.threads

    def region(layout, pair):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region()
        top = layout.cell(arguments.top)
        return db.Region(top.begin_shapes_rec(index), store)

    changed = {}
    for pair in sorted(pairs):
        difference = region(start, pair) ^ region(eco, pair)
        if difference.is_empty():
            continue
        merged = difference.merged()
        area = merged.area() * start.dbu * start.dbu
        count = merged.count()
        name = names.get(pair[0], "?")
        print(f"differs  {name:<12} {pair[0]}/{pair[1]:<3} XOR {count} polygons, {area:.3f} um2")
        changed.setdefault(pair[0], name)

    masks = sorted(set(pair[0] for pair in pairs))
    listed = ", ".join(f"{changed[number]} ({number})" for number in sorted(changed)) or "none"
    print(f"ECO-MASKS {len(changed)} of {len(masks)} masks differ: {listed}; {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

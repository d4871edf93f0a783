#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py -- TopMetal2 wide-line spacing on a flat GDS
# ============================================================================

# Usage: check_tm2_spacing.py LAYOUT.gds [--top CELL] [--report FILE]
# Environment: PDK_ROOT (the kit's layer table is read from it).
# Prints a FAIL line for each violation and a TM2-SPACING summary line.
# Exits 1 on a violation, 2 on anything it cannot read or an empty layer.

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

SPACING_UM = 5.0
WIDTH_UM   = 5.0
RUN_UM     = 50.0
WINDOW_UM  = 10.0
BIN_UM     = 100.0

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def stop(message):
    print(f"FAIL  {message}")
    print("TM2-SPACING FAIL  check did not run")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------

def kit_layers(names):
    pdk_root = os.environ.get("PDK_ROOT", "")
    path = os.path.join(pdk_root, LAYER_TABLE)
    if not pdk_root or not os.path.isfile(path):
        stop(f"layer table {path} not found (PDK_ROOT not set?)")
    sources = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name in names and source:
            layer, datatype = source.split("@")[0].split("/")
            sources[name] = (int(layer), int(datatype))
    for name in names:
        if name not in sources:
            stop(f"{name} missing from {path}")
    return sources


# ----------------------------------------------------------------------------
# Shape owners
# ----------------------------------------------------------------------------

# Vias streamed from DEF arrive as VIA_ cells and count as top-level
# wiring. Any other shape is named by the cell placed in the top cell,
# such as a pad or an I/O filler.
def owner(layout, shapes):
    path = shapes.path()
    if not path:
        return "top"
    name = layout.cell(path[0].cell_inst().cell_index).name
    return "top" if name.startswith("VIA_") else name


def owners(layout, top, layer_index, point):
    names = set()
    shapes = top.begin_shapes_rec_touching(layer_index, db.Box(point, point))
    while not shapes.at_end():
        names.add(owner(layout, shapes))
        shapes.next()
    return "+".join(sorted(names)) or "?"


# A merged hull runs clockwise, so the metal lies right of each edge.
def inside_point(edge):
    x = (edge.p1.x + edge.p2.x) // 2
    y = (edge.p1.y + edge.p2.y) // 2
    dx = edge.dx()
    dy = edge.dy()
    step = max(abs(dx), abs(dy))
    return db.Point(x + round(dy / step), y - round(dx / step))


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of lines wider than 5 um")
    parser.add_argument("layout")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--report", help="file for every measured pair")
    arguments = parser.parse_args()
    started = time.time()

    if db is None:
        stop(f"klayout Python module not found for {sys.executable}")

    # ------------------------------------------------------------------------
    # Layout
    # ------------------------------------------------------------------------

    if not os.path.isfile(arguments.layout):
        stop(f"layout {arguments.layout} not found")

    # Drawn metal only, as in the kit's deck. Fill (datatype 22) is left
    # out because its pieces are far shorter than the 50 um run.
    layers = kit_layers(["TopMetal2.drawing", "IND.drawing"])

    layout = db.Layout()
    try:
        layout.read(arguments.layout)
    except RuntimeError as error:
        stop(f"cannot read {arguments.layout}: {error}")

    if arguments.top:
        if not layout.has_cell(arguments.top):
            stop(f"cell {arguments.top} not in {arguments.layout}")
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{len(tops)} top cells in {arguments.layout}, name one with --top")
        top = tops[0]

    def to_dbu(um):
        return int(round(um / layout.dbu))

    def to_um(value):
        return value * layout.dbu

    metal_index = layout.layer(*layers["TopMetal2.drawing"])
    inductor_index = layout.layer(*layers["IND.drawing"])

    # ------------------------------------------------------------------------
    # TopMetal2, flat
    # ------------------------------------------------------------------------

    metal_name = "{}/{}".format(*layers["TopMetal2.drawing"])
    top_shapes = 0
    cell_shapes = 0
    shapes = top.begin_shapes_rec(metal_index)
    while not shapes.at_end():
        if owner(layout, shapes) == "top":
            top_shapes += 1
        else:
            cell_shapes += 1
        shapes.next()
    if top_shapes + cell_shapes == 0:
        stop(f"TopMetal2 ({metal_name}) is empty in {top.name}")

    metal = db.Region(top.begin_shapes_rec(metal_index))
    metal.merge()
    inductors = db.Region(top.begin_shapes_rec(inductor_index))

    # Lines wider than 5 um, outside inductors as in the kit's TM2.bR
    half = to_dbu(WIDTH_UM / 2)
    wide = (metal - inductors).sized(-half).sized(half) & metal
    metal_edges = metal.edges()

    # The boundary of a wide part is kept only where it is a metal edge, so
    # the cut between a wide part and a narrow branch of the same shape is
    # never measured.
    wide_edges = metal_edges & wide

    # ------------------------------------------------------------------------
    # Runs closer than 5 um
    # ------------------------------------------------------------------------

    # Edges of wide lines are measured against all metal edges, without
    # shielding, because the kit's polygon separation against its own wide
    # lines shields every wide-to-wide pair. A pair seen through a line
    # between them is at least 6 um apart where TM2.a and TM2.b hold. Pairs
    # have no run limit here and are merged into gaps, so a run split by a
    # jog still counts whole.
    close = wide_edges.separation_check(metal_edges, to_dbu(SPACING_UM), False,
                                        db.Edges.Projection, None, None, None)
    gaps = list(close.polygons().merged().each())

    # Nearest pair of each gap
    bin_size = to_dbu(BIN_UM)
    bins = {}
    for index, gap in enumerate(gaps):
        box = gap.bbox()
        for column in range(box.left // bin_size, box.right // bin_size + 1):
            for row in range(box.bottom // bin_size, box.top // bin_size + 1):
                bins.setdefault((column, row), []).append(index)

    nearest = {}
    for pair in close.each():
        box = pair.bbox()
        centre = box.center()
        candidates = [index for index in bins.get((centre.x // bin_size, centre.y // bin_size), [])
                      if box.inside(gaps[index].bbox())]
        inside = [index for index in candidates if gaps[index].inside(centre)]
        for index in (inside or candidates)[:1]:
            if index not in nearest or pair.distance() < nearest[index].distance():
                nearest[index] = pair

    # Run along the edges of the nearest pair
    violations = []
    for index, gap in enumerate(gaps):
        edge = nearest[index].first
        along = [(point.x * edge.dx() + point.y * edge.dy()) / edge.length() for point in gap.each_point_hull()]
        run = round(max(along) - min(along))
        if run > to_dbu(RUN_UM):
            violations.append((gap.bbox(), run, nearest[index]))

    for box, run, pair in sorted(violations, key=lambda item: (item[0].left, item[0].bottom)):
        first = owners(layout, top, metal_index, inside_point(pair.first))
        second = owners(layout, top, metal_index, inside_point(pair.second))
        print(f"FAIL  {to_um(pair.distance()):.3f} um over {to_um(run):.3f} um"
              f"  at ({to_um(box.left):.3f}, {to_um(box.bottom):.3f}) ({to_um(box.right):.3f}, {to_um(box.top):.3f})"
              f"  {first} / {second}")

    # ------------------------------------------------------------------------
    # Every pair of lines over the run, up to 10 um apart
    # ------------------------------------------------------------------------

    # Both lines of a wide pair report it, so pairs are kept once by box.
    window = wide_edges.separation_check(metal_edges, to_dbu(WINDOW_UM), False,
                                         db.Edges.Projection, None, to_dbu(RUN_UM) + 1, None)
    measured = {}
    for pair in window.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key not in measured or pair.distance() < measured[key].distance():
            measured[key] = pair
    pairs = sorted(measured.values(), key=lambda pair: (pair.distance(), pair.bbox().left, pair.bbox().bottom))

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# {arguments.layout} cell {top.name}, TopMetal2 {metal_name}\n")
            report.write(f"# pairs with a line over {WIDTH_UM} um wide, a run over {RUN_UM} um"
                         f" and a spacing under {WINDOW_UM} um\n")
            report.write(f"# {'spacing':>9} {'run':>10}  {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9}  lines\n")
            for pair in pairs:
                box = pair.bbox()
                run = min(pair.first.length(), pair.second.length())
                first = owners(layout, top, metal_index, inside_point(pair.first))
                second = owners(layout, top, metal_index, inside_point(pair.second))
                report.write(f"  {to_um(pair.distance()):9.3f} {to_um(run):10.3f}"
                             f"  {to_um(box.left):9.3f} {to_um(box.bottom):9.3f}"
                             f" {to_um(box.right):9.3f} {to_um(box.top):9.3f}  {first} / {second}\n")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    if pairs:
        at_closest = len([pair for pair in pairs if pair.distance() == pairs[0].distance()])
        closest = f"closest {to_um(pairs[0].distance()):.3f} um ({count(at_closest, 'pair')})"
    else:
        closest = f"none within {WINDOW_UM:g} um"
    verdict = "FAIL" if violations else "PASS"
    print(f"TM2-SPACING {verdict}  {count(len(violations), 'violation')}, {count(len(pairs), 'pair')} over {RUN_UM:g} um"
          f" within {WINDOW_UM:g} um, {closest},"
          f" {wide.count()} wide shapes, {top_shapes} top-level and {cell_shapes} cell shapes,"
          f" {time.time() - started:.1f} s")
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        stop(f"check stopped: {type(error).__name__}: {error}")
    sys.exit(status)

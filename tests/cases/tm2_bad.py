#!/usr/bin/env python3
# ============================================================================
# tm2_bad.py -- TopMetal2 line pairs on both sides of TM2.bR
# ============================================================================

# Usage: tests/cases/tm2_bad.py OUT_DIR
# Writes OUT_DIR/tm2_bad.gds, on which the spacing check must fail with
# exactly six FAIL lines, and OUT_DIR/tm2_near.gds, which holds only the
# pairs that must pass.

import math
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


# Line at 45 degrees from its lower corner, in um. Corners are rounded to
# the 1 nm grid along both axes, so every edge stays at exactly 45 degrees.
def diagonal(x, y, length, width):
    along = round(length / math.sqrt(2), 3)
    across = round(width / math.sqrt(2), 3)
    return db.DPolygon([db.DPoint(x, y), db.DPoint(x + along, y + along),
                        db.DPoint(x + along - across, y + along + across), db.DPoint(x - across, y + across)])


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

# Each pair sits in its own 200 um column, in um.
FAILING = {
    "wide lines 4 um apart over 60 um": [
        db.DBox(0, 0, 8, 60),
        db.DBox(12, 0, 20, 60),
    ],
    "wide and narrow line 4 um apart over 60 um": [
        db.DBox(0, 0, 8, 60),
        db.DBox(12, 0, 15, 60),
    ],
    "wide lines 4.99 um apart over 50.01 um": [
        db.DBox(0, 0, 8, 50.01),
        db.DBox(12.99, 0, 20.99, 50.01),
    ],
    "narrow line with jogs every 30 um, 4 to 4.5 um from a wide line": [
        db.DBox(0, 0, 8, 100),
        db.DBox(12, 0, 15, 30),
        db.DBox(12.5, 30, 15, 60),
        db.DBox(12, 60, 15, 90),
    ],
    "U-shaped strap with arms 4 um apart over 60 um": [
        db.DBox(0, 0, 8, 60),
        db.DBox(12, 0, 20, 60),
        db.DBox(0, 60, 20, 68),
    ],
    "45 degree wide lines 4 um apart over 60 um": [
        diagonal(0, 0, 60, 8),
        diagonal(8.485, -8.485, 60, 8),
    ],
}

PASSING = {
    "wide lines 5 um apart over 60 um": [
        db.DBox(0, 0, 8, 60),
        db.DBox(13, 0, 21, 60),
    ],
    "wide lines 4 um apart over 40 um": [
        db.DBox(0, 0, 8, 40),
        db.DBox(12, 0, 20, 40),
    ],
    "wide lines 4 um apart over exactly 50 um": [
        db.DBox(0, 0, 8, 50),
        db.DBox(12, 0, 20, 50),
    ],
    "staggered wide lines of 60 um, side by side over 40 um": [
        db.DBox(0, 0, 8, 60),
        db.DBox(12, 20, 20, 80),
    ],
    "lines exactly 5 um wide 4 um apart over 60 um": [
        db.DBox(0, 0, 5, 60),
        db.DBox(9, 0, 14, 60),
    ],
    "45 degree wide lines 4 um apart over 40 um": [
        diagonal(0, 0, 40, 8),
        diagonal(8.485, -8.485, 40, 8),
    ],
}


def write(path, groups):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    layer = layout.layer(*TOP_METAL2)
    for column, (name, lines) in enumerate(groups.items()):
        offset = 200 * column
        for line in lines:
            top.shapes(layer).insert(line.moved(offset, 0))
        print(f"{os.path.basename(path)}  x {offset:4d}  {name}")
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print("usage: tm2_bad.py OUT_DIR")
        return 2
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(os.path.join(out_dir, "tm2_bad.gds"), {**FAILING, **PASSING})
    write(os.path.join(out_dir, "tm2_near.gds"), PASSING)
    return 0


if __name__ == "__main__":
    sys.exit(main())

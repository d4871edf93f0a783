# ============================================================================
# roc_ir_map.py -- PNG of the static IR drop on both rails
# ============================================================================

# klayout -zz -r scripts/roc_ir_map.py -rd folder=FOLDER -rd png=X.png
#   -rd volts=1.20 -rd title="..."
# FOLDER holds VDD.voltage.csv, VSS.voltage.csv, outline.txt and report.txt
# from scripts/roc_ir_map.tcl.

import csv
import re
import sys

import pya

supply = float(volts)
RAILS = ("VDD", "VSS")
BIN_UM = 15.0
GAP_UM = 500.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

outline = {"macro": [], "feed": []}
with open(f"{folder}/outline.txt") as stream:
    for line in stream:
        kind, *values = line.split()
        if kind == "feed":
            outline["feed"].append((values[0], float(values[1]), float(values[2])))
        elif kind == "macro":
            outline["macro"].append(tuple(float(value) for value in values))
        else:
            outline[kind] = tuple(float(value) for value in values)

worst = {}
with open(f"{folder}/report.txt") as stream:
    for line in stream:
        found = re.match(r"IR-DROP (\S+) worst (\S+) mV (\S+)% at (\S+) \((\S+), (\S+)\) um", line)
        if found:
            rail, millivolts, percent, name, x, y = found.groups()
            worst[rail] = (float(millivolts), float(percent), name, float(x), float(y))
if set(worst) != set(RAILS):
    sys.exit(f"no IR-DROP line for {', '.join(sorted(set(RAILS) - set(worst)))} in {folder}/report.txt")

# Largest drop in each bin of the core, in mV from the supply at the feeds
left, bottom, right, top = outline["core"]
columns = int((right - left) / BIN_UM) + 1
rows = int((top - bottom) / BIN_UM) + 1
grids = {}
for rail in RAILS:
    nominal = supply if rail == "VDD" else 0.0
    grid = [None] * (columns * rows)
    with open(f"{folder}/{rail}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = 1e3 * abs(float(row["Voltage"]) - nominal)
            column, band = int((x - left) / BIN_UM), int((y - bottom) / BIN_UM)
            if 0 <= column < columns and 0 <= band < rows:
                index = band * columns + column
                grid[index] = drop if grid[index] is None else max(grid[index], drop)
    grids[rail] = grid
scale_mv = max(max(value for value in grids[rail] if value is not None) for rail in RAILS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
lines = layout.layer(pya.LayerInfo(1, 0))
macros = layout.layer(pya.LayerInfo(2, 0))
feeds = layout.layer(pya.LayerInfo(3, 0))
marks = layout.layer(pya.LayerInfo(4, 0))
texts = layout.layer(pya.LayerInfo(5, 0))

die = outline["die"]
core = outline["core"]
width = die[2] - die[0]
images = []


def label(text, x, y):
    cell.shapes(texts).insert(pya.DText(text, pya.DTrans(pya.DVector(x, y))))


def colour_map():
    mapping = pya.ImageDataMapping()
    mapping.clear_colormap()
    for value, colour in ((0.0, 0x1a237e), (0.25, 0x1e88e5), (0.5, 0x43a047), (0.75, 0xfdd835), (1.0, 0xe53935)):
        mapping.add_colormap_entry(value, colour)
    return mapping


for panel, rail in enumerate(RAILS):
    shift = panel * (width + GAP_UM)
    cell.shapes(lines).insert(pya.DBox(die[0] + shift, die[1], die[2] + shift, die[3]))
    cell.shapes(lines).insert(pya.DBox(core[0] + shift, core[1], core[2] + shift, core[3]))
    for box in outline["macro"]:
        cell.shapes(macros).insert(pya.DBox(box[0] + shift, box[1], box[2] + shift, box[3]))
    for name, x, y in outline["feed"]:
        if name == rail:
            cell.shapes(feeds).insert(pya.DBox(x - 60 + shift, y - 60, x + 60 + shift, y + 60))

    image = pya.Image(columns, rows, [value or 0.0 for value in grids[rail]])
    image.mask_data = [value is not None for value in grids[rail]]
    image.trans = pya.DCplxTrans(BIN_UM, 0, False, pya.DVector(left + shift, bottom))
    image.data_mapping = colour_map()
    image.min_value = 0.0
    image.max_value = scale_mv
    images.append(image)

    millivolts, percent, name, x, y = worst[rail]
    cell.shapes(marks).insert(pya.DBox(x - 70 + shift, y - 70, x + 70 + shift, y + 70))
    label(f"{rail}: worst {millivolts:.2f} mV ({percent:.3f}%) at ({x:.0f}, {y:.0f}) um", die[0] + shift, die[3] + 120)
    label(name, die[0] + shift, die[3] + 20)

# Colour scale under both panels
bar_width = 2 * width + GAP_UM
bar = pya.Image(100, 2, [scale_mv * step / 99 for step in range(100)] * 2)
bar.trans = pya.DCplxTrans(bar_width / 100, 0, False, pya.DVector(die[0], die[1] - 420))
bar.data_mapping = colour_map()
bar.min_value = 0.0
bar.max_value = scale_mv
images.append(bar)
for step in range(5):
    value = scale_mv * step / 4
    label(f"{value:.2f} mV", die[0] + bar_width * step / 4 - (450 if step == 4 else 0), die[1] - 620)
label(title, die[0], die[3] + 260)
label("Filled squares: bond pads of the rail's supply pads. Open square: worst cell. Drawn by make ir-map.", die[0], die[1] - 760)

view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("cell-box-visible", "false"), ("text-color", "#000000"), ("text-font", "0"),
                   ("text-lazy-rendering", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for properties in view.each_layer():
    colour = {1: 0x000000, 2: 0x606060, 3: 0x000000, 4: 0x000000, 5: 0x000000}[properties.source_layer]
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if properties.source_layer == 3 else 1
    properties.width = 3 if properties.source_layer == 4 else 1
for image in images:
    view.insert_image(image)
view.zoom_box(pya.DBox(die[0] - 100, die[1] - 850, die[0] + bar_width + 100, die[3] + 400))
view.save_image(png, 900, 600)

# ============================================================================
# layout_image.py -- PNG of a layout from its DEF, by KLayout
# ============================================================================

# klayout -zz -r flow/layout_image.py -rd def_file=X.def -rd png=X.png
#   -rd lyt=klayout.lyt -rd lyp=sg13g2.lyp [-rd lefs="a.lef b.lef"]
#   [-rd width=800] [-rd area="x1 y1 x2 y2"] [-rd hide="Metal1 TopMetal2"]

import os
import pya

layout_options = pya.Technology.technology_from_xml(
    open(lyt, encoding="utf-8").read()).load_layout_options
lefdef = layout_options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(lyt), lefdef.map_file)
if "lefs" in globals():
    lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, layout_options, True)
view.max_hier()
view.load_layer_props(lyp)

# Layers left out of the picture, such as the follow-pin rails
hidden = globals().get("hide", "").split()
for layer in view.each_layer():
    if layer.name.split(".")[0] in hidden:
        layer.visible = False

if "area" in globals():
    x1, y1, x2, y2 = [float(value) for value in area.split()]
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()

size = int(globals().get("width", "800"))
view.save_image(png, size, size)

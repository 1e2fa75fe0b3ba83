# klayout -zz -r scripts/picture.py -rd layout_def=DEF -rd picture=PNG [-rd lef_dir=DIR]
import glob
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes

if "lef_dir" not in globals():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name) for name in ("fakeram_256x64.lef", "fakeram7_64x28.lef")]
sizes, _ = read_lef_sizes(lefs)
design = read_def(layout_def)
scale = design["scale"]

# one flat cell with the die, the standard cells, the macros and the pins
layout = pya.Layout()
layout.dbu = 1.0 / scale
sheet = layout.create_cell("yucca_bf")
die_layer = layout.layer(1, 0)
cell_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
spare_layer = layout.layer(5, 0)
left, bottom, right, top = (int(value) for value in design["die"])
frame = int(0.5 * scale)
for box in (pya.Box(left, bottom, right, bottom + frame), pya.Box(left, top - frame, right, top),
            pya.Box(left, bottom, left + frame, top), pya.Box(right - frame, bottom, right, top)):
    sheet.shapes(die_layer).insert(box)
for name, (master, x, y, orient) in design["components"].items():
    if x is None or master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
        continue
    width, height = (size * scale for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layer = macro_layer if master.startswith("fakeram") else cell_layer
    sheet.shapes(layer).insert(pya.Box(int(x), int(y), int(x + width), int(y + height)))
    if name.startswith("spare_"):
        # spare cells are drawn taller than they are, so that each group shows at the picture's scale
        grow = int(0.8 * scale)
        sheet.shapes(spare_layer).insert(pya.Box(int(x), int(y) - grow, int(x + width), int(y + height) + grow))
mark = int(1.0 * scale)
for name, (pin_layer_name, x, y) in design["pins"].items():
    if x is not None:
        sheet.shapes(pin_layer).insert(pya.Box(int(x) - mark, int(y) - mark, int(x) + mark, int(y) + mark))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, color in ((4, 0xc03020), (3, 0x3c5a8c), (2, 0x9a9a9a), (1, 0x202020), (5, 0x1a9a3a)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 900
view.save_image(picture, width, int(width * (top - bottom) / (right - left)) + 10)

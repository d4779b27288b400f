# ==============================================================================
#  layout_picture.py   Floorplan picture of a placed DEF, drawn with KLayout
# ==============================================================================
#  klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd out_file=Y.png

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef")]
sizes = floorplan.read_sizes(lef_files)
pin_sides = floorplan.read_pin_sides(lef_files[3:])
design = floorplan.read_def(def_file)

# ------------------------------------------------------------------------------
#  Shapes
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
names = ["die", "cells", "tap", "macro", "pin_edge", "strap", "keepout", "pin"]
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(names)}

die = design["die"]
top.shapes(layers["die"]).insert(pya.DBox(*die))

for component in design["components"]:
    if component["at"] is None or component["master"] not in sizes:
        continue
    width, height = sizes[component["master"]]
    x, y = component["at"]
    if component["master"] in pin_sides:
        top.shapes(layers["macro"]).insert(pya.DBox(x, y, x + width, y + height))
        edge = floorplan.pin_side(pin_sides[component["master"]], component["orient"])
        edge_x = x if edge == "west" else x + width - 0.8
        top.shapes(layers["pin_edge"]).insert(pya.DBox(edge_x, y, edge_x + 0.8, y + height))
    else:
        layer = "tap" if component["master"].startswith("TAP") else "cells"
        top.shapes(layers[layer]).insert(pya.DBox(x, y, x + width, y + height))

for kind, rectangle in design["blockages"]:
    if kind == "PLACEMENT":
        top.shapes(layers["keepout"]).insert(pya.DBox(*rectangle))

for wire in design["special"]:
    if wire["layer"] == "M9" and not wire["via"] and wire["shape"] == "STRIPE":
        (x1, y1), (x2, y2) = wire["from"], wire["to"]
        half = wire["width"] / 2
        top.shapes(layers["strap"]).insert(
            pya.DBox(min(x1, x2) - half, min(y1, y2), max(x1, x2) + half, max(y1, y2)))

for pin in design["pins"]:
    if pin["at"] and pin["use"] not in ("POWER", "GROUND"):
        x, y = pin["at"]
        top.shapes(layers["pin"]).insert(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

styles = {
    "die":      (0x000000, 1, 0xffffff),
    "cells":    (0x7080c0, 0, 0x9aa6d8),
    "tap":      (0x404040, 0, 0x606060),
    "macro":    (0x606060, 0, 0xd8d8d8),
    "pin_edge": (0x00a000, 0, 0x00c000),
    "strap":    (0xc09000, 6, 0xe0c040),
    "keepout":  (0xc00000, 0, 0xff7070),
    "pin":      (0x008000, 0, 0x00a000),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name in names:
    frame, dither, fill = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 3, die[1] - 3, die[2] + 3, die[3] + 3))
view.save_image(out_file, 1200, 620)
print("layout_picture: wrote", out_file)

# run as: klayout -zz -r flow/picture.py -rd gds_file=GDS -rd png_file=PNG [-rd marks_file=MARKS]
import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# the macros are empty cells in the GDS, so their outlines are drawn from the LEF sizes on a layer of the
# picture's own
outline = layout.layer(pya.LayerInfo(1000, 0))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        with open(os.path.join(platform, "lef", name + ".lef")) as lef:
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
        box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        top.shapes(outline).insert(box.transformed(instance.cplx_trans))

# cells to mark, such as those that an ECO added: a square of 3 um around each, in um from the die origin;
# a line with two corners marks a wire, drawn 0.5 um wide
marks = layout.layer(pya.LayerInfo(1001, 0))
marked = pya.Box()
if "marks_file" in globals() and marks_file:
    half = round(1.5 / layout.dbu)
    wide = round(0.25 / layout.dbu)
    with open(marks_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 5:
                left, bottom, right, top_edge = (round(float(value) / layout.dbu) for value in fields[:4])
                box = pya.Box(left - wide, bottom - wide, right + wide, top_edge + wide)
            else:
                x, y = (round(float(value) / layout.dbu) for value in fields[:2])
                box = pya.Box(x - half, y - half, x + half, y + half)
            top.shapes(marks).insert(box)
            marked += box

# M4 to M7 in their own colours, the macros framed in white, marked cells in cyan
view.clear_layers()
shown = [("40/0", 0x4a7dff, "M4"), ("50/0", 0x3fbf5f, "M5"), ("60/0", 0xe8493f, "M6"), ("70/0", 0xf2c230, "M7"),
         ("1000/0", 0xffffff, "macros"), ("1001/0", 0x00ffff, "marks")]
for source, colour, name in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if name in ("macros", "marks") else 0
    properties.width = 3 if name in ("macros", "marks") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 720, 520)

# the marked area alone, with a margin of 10 um
if "zoom_file" in globals() and zoom_file and not marked.empty():
    margin = round(10.0 / layout.dbu)
    view.zoom_box(marked.enlarged(margin, margin).to_dtype(layout.dbu))
    view.save_image(zoom_file, 720, 520)

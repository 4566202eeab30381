# run as: klayout -zz -r flow/picture.py -rd gds_file=GDS -rd png_file=PNG
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# metal from M4 up, so the trunk, the wiring and the empty macro sites show
shown = {"40/0", "50/0", "60/0", "70/0"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.save_image(png_file, 1000, 720)

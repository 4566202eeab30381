# run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64"]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ["R", "L", "SL"]]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ["R", "L", "SL"]]
lef_files += [os.path.join(platform, "lef", macro + ".lef") for macro in macros]

# the macros have no layout and stay empty cells, as black boxes
empty_allowed = "fake*"


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_gds
config.read_lef_with_def = False
options.lefdef_config = config

# cells that have a layout
drawn = set()
for path in cell_gds:
    if not os.path.exists(path):
        fail(f"no cell layout {path}")
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "salamis_dlm":
    fail(f"{def_file} has no single top cell salamis_dlm")

used = {layout.cell(index).name for index in top.called_cells()}
missing = []
for name in sorted(used):
    if name in drawn or name.startswith("VIA") or name.startswith("via"):
        continue
    cell = layout.cell(name)
    if fnmatch.fnmatch(name, empty_allowed):
        cell.clear()
        continue
    if not cell.is_empty() and any(name.startswith(prefix) for prefix in ("salamis", "SALAMIS")):
        continue
    missing.append(name)
if missing:
    fail(f"cells without a layout: {' '.join(missing[:20])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(used)} cells under {top.name}")

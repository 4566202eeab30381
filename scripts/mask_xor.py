# run as: klayout -zz -r scripts/mask_xor.py -rd before=GDS -rd after=GDS [-rd allow="M2 M3 V1"] [-rd report=FILE]
# Compares the drawn shapes of two layouts layer by layer and prints the area that differs. Exit 1 if a drawn
# layer outside the allowed list differs, 2 if a layout can't be read.
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
names_file = os.path.join(platform, "KLayout", "asap7.lyp")


def fail(message, status=2):
    print(f"mask xor: {message}")
    sys.exit(status)


# layer names from the kit's layer properties, such as 19/0 M1 drawing
names = {}
if not os.path.exists(names_file):
    fail(f"no layer properties {names_file}")
for line in open(names_file):
    line = line.strip()
    if line.startswith("<name>") and line.endswith("</name>"):
        fields = line[len("<name>"):-len("</name>")].split()
        if len(fields) >= 4 and fields[1] == "/":
            names[(int(fields[0]), int(fields[2]))] = (fields[3], " ".join(fields[4:]))


def load(path):
    if not path or not os.path.exists(path):
        fail(f"no layout {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = load(globals().get("before"))
after, after_top = load(globals().get("after"))
allowed = set(globals().get("allow", "").split())

layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

store = pya.DeepShapeStore()
store.threads = 4
rows = []
status = 0
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    removed = (regions[0] - regions[1]).merged()
    added = (regions[1] - regions[0]).merged()
    name, purpose = names.get((layer, datatype), (f"{layer}/{datatype}", ""))
    dbu = before.dbu
    added_area = added.area() * dbu * dbu
    removed_area = removed.area() * dbu * dbu
    changed = added_area > 0 or removed_area > 0
    verdict = "changed" if changed else "same"
    # only drawn shapes make a mask
    if changed and purpose == "drawing" and name not in allowed:
        verdict = "FAIL changed"
        status = 1
    rows.append(f"{name:<8} {purpose:<10} {layer:>4}/{datatype:<4} {added_area:12.6f} {removed_area:12.6f}  {verdict}")

lines = [f"{'layer':<8} {'purpose':<10} {'gds':>9} {'added_um2':>12} {'removed_um2':>12}  result"] + rows
changed_masks = [row.split()[0] for row in rows if "changed" in row and " drawing " in row]
lines.append("masks changed: " + (" ".join(changed_masks) if changed_masks else "none"))
text = "\n".join(lines) + "\n"
print(text, end="")
report = globals().get("report")
if report:
    with open(report, "w") as output:
        output.write(text)
sys.exit(status)

include = ["signoff/salamis_dlm.limits.toml", "signoff/salamis_dlm.common.toml", "signoff/salamis_dlm.release.toml"]
name = "salamis_dlm-conjugate"
design = "eco/design.json"

# The patched RTL's own synthesis restructures the multipliers, so the ECO's netlist is compared with the
# release's synthesis carrying the same edits; the rtl check and the equivalence checker compare it with the
# patched RTL.
[files]
synth = "build/eco/synth/edited.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/salamis_dlm.gds"

# release 1.1 is a functional change on the routed database of release 1.0
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """the ECO adds the conjugation logic in free sites and keeps the release's pins, outline, cells and clock tree. \
Except: the eleven new registers join leaf nets of the clock tree, each the leaf of the nearest register with the \
same clock; the hold buffers and inverters that drove only the replaced inputs of u_cp_buffer.sample_data[31:16] \
fell dead and were removed."""
except = [
    # new registers, added as sinks of the clock tree
    "u_config.carrier[0].conjugate_q$_DFFE_PP_",
    "u_config.carrier[1].conjugate_q$_DFFE_PP_",
    "u_map_writer.entry_0[46]$_DFFE_PP_",
    "u_map_writer.entry_1[46]$_DFFE_PP_",
    "u_perm_gen.walk_fields[33]$_DFFE_PP_",
    "u_pilot.conjugate$_DFFE_PP_",
    "u_ifft_front.conjugate$_DFFE_PP_",
    "u_ifft_back.queue_conjugate[0]$_DFFE_PP_",
    "u_ifft_back.queue_conjugate[1]$_DFFE_PP_",
    "u_ifft_back.scale_conjugate$_DFFE_PP_",
    "u_ifft_back.out_conjugate$_DFFE_PP_",
    # hold buffers and inverters between u_ifft_back.u_scale.out_data[31:16] and the replaced inputs
    "hold5085",
    "hold5087",
    "hold5092",
    "hold5104",
    "hold5109",
    "hold5118",
    "hold5124",
    "hold5136",
    "hold5145",
    "hold5160",
    "hold5173",
    "hold5193",
    "hold5194",
    "hold5205",
    "hold5206",
    "hold5209",
    "hold5480",
    "hold5482",
    "hold5508",
    "hold6119",
    "hold6127",
    "hold6135",
    "hold6173",
    "hold6174",
    "hold6175",
    "hold6176",
    "hold6191",
    "hold6579",
    "hold6599",
    "hold6649",
    "_46006_",
    "_46007_",
    "_46008_",
    "_46009_",
    "_46010_",
    "_46011_",
    "_46012_",
    "_46013_",
    "_46014_",
    "_46015_",
    "_46016_",
    "_46017_",
    "_46018_",
    "_46019_",
    "_46020_",
    "_46021_",
]

# the ECO's own targets: no cell of the release moves, only dead logic goes, and the added cells stay within
# one and a half times the 133 cells that synthesis made for the new and changed registers' cones
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "cells_added"
max = 199

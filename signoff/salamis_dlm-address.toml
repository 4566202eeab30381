include = ["signoff/salamis_dlm.limits.toml", "signoff/salamis_dlm.common.toml", "signoff/salamis_dlm.release.toml"]
name = "salamis_dlm-address"
design = "eco/address/design.json"

# The netlist is compared with the synthesis of 1.2's function carrying the same edits as the layout: the
# spare gates that decode the address and the status register's new input. The rtl check and the equivalence
# checker compare it with the RTL of the 1.1 and 1.3 patches.
[files]
synth = "build/address/synth/edited.v"
def = "build/address/layout/final.def"
gds = "build/address/layout/salamis_dlm.gds"

# release 1.3 is a metal-only fix on the routed database of release 1.2
[frozen]
start = "build/spares/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
reason = """the fix uses spare cells of release 1.2 and changes only their connections and routes on M2 to M7 \
and V1 to V6, so that the masks of the base layers and M1 are reused. Every cell and fill cell stays in its \
place, and the pins, outline and clock tree stay."""

# the release's own targets: a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

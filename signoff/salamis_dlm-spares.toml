include = ["signoff/salamis_dlm.limits.toml", "signoff/salamis_dlm.common.toml", "signoff/salamis_dlm.release.toml"]
name = "salamis_dlm-spares"
design = "eco/design.json"

# The function is that of release 1.1, so the netlist is compared with the same synthesis as 1.1's; the
# spares drive nothing and the new scan connections are inserted at layout.
[files]
synth = "build/eco/synth/edited.v"
def = "build/spares/layout/final.def"
gds = "build/spares/layout/salamis_dlm.gds"

# release 1.2 adds spare clusters and scan of the conjugate registers on the routed database of release 1.1
[frozen]
start = "build/eco/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """spare cells take free sites and the eleven conjugate registers become scan flip-flops, so the pins, \
outline, every other cell of 1.1 and the clock tree stay. Except: the spare flip-flops' clock pins are tied low, \
and the comparison counts each as a new sink of the clock tree; the two conjugate registers that had no five free \
sites beside them moved to the nearest free sites, one of them five sites to the left in its row and the other \
one row up."""
except = [
    # spare flip-flops, whose tied clock pins count as new sinks
    "spare_*",
    # swapped registers without room beside them
    "u_config.carrier[1].conjugate_q$_DFFE_PP_",
    "u_ifft_back.out_conjugate$_DFFE_PP_",
]

# the release's own targets: at most the two swapped registers that had no free sites beside them move
# (u_config.carrier[1].conjugate_q and u_ifft_back.out_conjugate), the eleven swaps are the only size changes,
# nothing is removed, and the added cells are the 24 clusters of 15 spares (360) and at most two hold buffers
# for each of the 11 new scan connections (22)
[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "cells_resized"
max = 11

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 382

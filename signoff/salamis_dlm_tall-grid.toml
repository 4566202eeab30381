include = ["signoff/salamis_dlm_tall.limits.toml", "signoff/salamis_dlm.common.toml"]
name = "salamis_dlm_tall-grid"
design = "grade/design_fast_lp.json"

# Release 3.1 is release 3.0 with the M5 to M6 vias that its grid stage left out, added on its routed database
# with its spares. The netlist is that of 3.0, compared with the same synthesis.
[files]
synth = "build/tall/synth/synth.v"
def = "build/tall/grid/layout/final.def"
gds = "build/tall/grid/layout/salamis_dlm.gds"

# the runs of 2.1, linked into the case folder of the 1.3 copy (make grade-runs)
[vars]
power_run = "test=fast_lp_workload"

# the regional gate model with its probe, and the gate that synthesis adds
[sim]
models = ["tb/cells/ICGx1_ASAP7_75t.v", "eco/power/cells/ICGx4_ASAP7_75t.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after a first placement, and the test enables of the clock gates from synthesis join test_mode at the same stage"

[[mode]]
name = "func"
sdc = ["constraints/salamis_dlm_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salamis_dlm_shift.sdc"]

# release 3.1 is a metal-only fix of the supply grid on the routed database of release 3.0
[frozen]
start = "build/tall/spares/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4"]
reason = """the fix adds M5 to M6 via arrays to the VSS grid where an M5 strap of a macro grid ends on an M6 core \
strap, and extends such a strap on M5 where the overlap is too short for a via. Every cell and fill cell stays in \
its place, no signal route changes, and the pins, outline, clock tree and the wires and vias of M1 to M4 stay."""

# the release's own targets: a metal-only change adds, removes, resizes and moves no cell, and the drop on each
# rail is half the specification's limit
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

[[goal]]
figure = "ir_drop_pct"
max = 1.5

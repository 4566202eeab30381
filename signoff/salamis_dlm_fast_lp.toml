include = ["signoff/salamis_dlm_fast_lp.limits.toml", "signoff/salamis_dlm.common.toml"]
name = "salamis_dlm_fast_lp"
design = "grade/design_fast_lp.json"

# Release 2.1 is the grade with a clock gate at each macro and clock gates from synthesis, laid out anew at
# 909 ps with its spares added by the stage of release 1.2. The spares drive nothing, so the netlist is
# compared with that synthesis.
[files]
synth = "build/fast_lp/synth/synth.v"
def = "build/fast_lp/spares/layout/final.def"
gds = "build/fast_lp/spares/layout/salamis_dlm.gds"

# The released bench of 1.3 reads its runs from the case folder of the 1.3 copy, so this level's runs are
# linked there under names of their own (make grade-runs).
[vars]
power_run = "test=fast_lp_workload"

# the project's model of the regional clock gate cell, with a probe that reports each regional gate's enable and
# edges to the bench (tb/cells/ICGx1_ASAP7_75t.v), and that of the gate that synthesis adds
# (eco/power/cells/ICGx4_ASAP7_75t.v)
[sim]
models = ["tb/cells/ICGx1_ASAP7_75t.v", "eco/power/cells/ICGx4_ASAP7_75t.v"]

# Synthesis ties the test enables of its clock gates low, and the scan stage joins them to test_mode with the
# scan flip-flops, so both comparisons hold test_mode low as well as scan_en.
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

# release 2.1 drops into the place of releases 1.0 to 2.0
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = """release 2.1 is a lower-power build of the grade, so the top level takes it with the outline, pins \
and pin order of release 1.0 and changes only the timing and power views. Every pin is copied from the routed \
layout of 1.0."""

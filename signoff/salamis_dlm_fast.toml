include = ["signoff/salamis_dlm_fast.limits.toml", "signoff/salamis_dlm.common.toml"]
name = "salamis_dlm_fast"
design = "grade/design.json"

# Release 2.0 is laid out anew from its own synthesis at 909 ps, with the spare clusters added on its routed
# database by the stage of release 1.2. The spares drive nothing, so the netlist is compared with that synthesis.
[files]
synth = "build/fast/synth/synth.v"
def = "build/fast/spares/layout/final.def"
gds = "build/fast/spares/layout/salamis_dlm.gds"

# The released bench of 1.3 reads its runs from the case folder of the 1.3 copy, so the grade's runs are linked
# there under names of their own (make grade-runs).
[vars]
power_run = "test=fast_workload"

# the project's model of the regional clock gate cell, in the RTL and both netlists: the kit's function,
# and a probe that reports each gate's enable and edges to the bench (tb/cells/ICGx1_ASAP7_75t.v)
[sim]
models = ["tb/cells/ICGx1_ASAP7_75t.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after a first placement"

[[mode]]
name = "func"
sdc = ["constraints/salamis_dlm_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salamis_dlm_shift.sdc"]

# the grade drops into the place of releases 1.0 to 1.3
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = """the grade is a faster bin of the same block, so the top level takes it with the outline, pins and \
pin order of release 1.0 and changes only the timing views. Every pin is copied from the routed layout of 1.0."""

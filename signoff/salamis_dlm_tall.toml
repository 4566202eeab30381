include = ["signoff/salamis_dlm_tall.limits.toml", "signoff/salamis_dlm.common.toml"]
name = "salamis_dlm_tall"
design = "grade/design_fast_lp.json"

# Release 3.0 is release 2.1 laid out anew in a tall outline, from the source copy of 2.1, with its spares
# added by the stage of release 1.2. The spares drive nothing, so the netlist is compared with its synthesis.
[files]
synth = "build/tall/synth/synth.v"
def = "build/tall/spares/layout/final.def"
gds = "build/tall/spares/layout/salamis_dlm.gds"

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

# every pin on its edge of release 1.0, in the same order, at new places
[frozen]
start = "build/layout/final.def"
keep = ["pin_order"]
reason = """release 3.0 fits a chip floorplan whose slot is taller than it is wide, so its outline and pin \
places are new, while each pin keeps its edge and its order along that edge from the routed layout of 1.0."""

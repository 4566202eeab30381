# the 1.0 GHz levels: their modes, their workload run, and the status budget that their limits leave out
[vars]
power_run = "test=workload"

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
sdc = ["constraints/salamis_dlm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salamis_dlm_shift.sdc"]

# the ready and status outputs share the beamformer's output budget
[[timing.port]]
name = "status_event*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the 1.0 GHz levels: their modes, their workload run, and the status budget that their limits leave out
[vars]
power_run = "test=workload"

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

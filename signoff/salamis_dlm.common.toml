# the full-load window by default; the idle window is the uplink run's, chosen with -D
[vars]
power_from = "burst_start_ns"
power_to = "burst_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the reserved header bit of TUSER is not read
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[6]"]
reason = "bit 6 of TUSER on a header beat is reserved, and the parser reads only bits 7 and 5:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "Gray-coded output FIFO pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_hold", "u_out_fifo.read_request", "u_out_fifo.read_acknowledge"]
reason = "levels of the FIFO flush handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.entry"]
reason = "FIFO words are read only once the write pointer that covers them has been synchronized"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dfe_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through the reset synchronizer of their own domain; in shift mode test_mode hands the reset outputs to the pins, which the tester drives on scan_clk"

# reset pins: the AND gates at the ready and valid ports are timed from an arrival of up to 100 ps
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dfe_rst_n"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"

# scan chain ends in functional operation, against the beamformer's budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 5

# clock and static inputs
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# in shift mode the tester drives and samples every other port on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# func mode: times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name dfe_clk -period 2790 [get_ports dfe_clk]
set_clock_uncertainty -setup 80 [get_clocks dfe_clk]
set_clock_uncertainty -hold 10 [get_clocks dfe_clk]

# functional operation holds both clock muxes on their functional input and every scan flip-flop in capture
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the RAM and register file views are typical only, so they take twice the derate
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros

# beamformer input
set beamformer_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 $beamformer_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $beamformer_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 450 [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports s_axis_tready]

# frame timing and status
set_input_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports frame_strobe]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports frame_strobe]
set_output_delay {*}[at_mean_arrival core_clk] -max 450 [get_ports {status_event[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {status_event[*]}]

# DFE output
set dfe_outputs [get_ports {m_dfe_tdata[*] m_dfe_tuser[*] m_dfe_tvalid m_dfe_tlast}]
set_output_delay {*}[at_mean_arrival dfe_clk] -max 1500 $dfe_outputs
set_output_delay {*}[at_mean_arrival dfe_clk] -min 0 $dfe_outputs

# resets
# Each reset pin is asserted asynchronously. Its path through the AND gate at the ready or valid port is timed
# against that port's own output budget, with the reset arriving up to 100 ps after the port's clock.
set_input_delay {*}[at_mean_arrival core_clk] -max 100 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival dfe_clk] -max 100 [get_ports dfe_rst_n]
set_input_delay {*}[at_mean_arrival dfe_clk] -min 0 [get_ports dfe_rst_n]

# the reset pins reach the synchronizers' asynchronous clears, which must settle within one core_clk period
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n dfe_rst_n}] -to [all_registers -async_pins]
# a clear that is asserted asynchronously has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n dfe_rst_n}] -to [all_registers -async_pins]

# output FIFO crossing
# Gray pointers and the flush handshake cross to the other clock through two-stage synchronizers, and the
# FIFO words are read only after the write pointer that covers them has been synchronized, so each crossing
# path is held to one core_clk period and has no hold requirement.
set to_dfe [get_cells {u_out_fifo.write_gray* u_out_fifo.write_hold* u_out_fifo.entry*}]
set to_core [get_cells {u_out_fifo.read_gray* u_out_fifo.read_request* u_out_fifo.read_acknowledge*}]
set_max_delay 909 -ignore_clock_latency -from $to_dfe -to [get_clocks dfe_clk]
set_max_delay 909 -ignore_clock_latency -from $to_core -to [get_clocks core_clk]
# a synchronized crossing has no hold requirement
set_false_path -hold -from $to_dfe -to [get_clocks dfe_clk]
set_false_path -hold -from $to_core -to [get_clocks core_clk]

# region enables
# The four enable flip-flops drive the clock gates straight, and they are reported apart from the data paths.
group_path -name region_enable -to [get_pins u_*_gate.*/ENA]

# scan ports
# The chain heads and tails stay timed in functional operation, against the budgets of the beamformer and DFE
# ports on the same clock. Chain 7 holds the dfe_clk flip-flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 $core_scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 450 $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival dfe_clk] -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival dfe_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival dfe_clk] -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival dfe_clk] -min 0 [get_ports {scan_out[7]}]

# Release 2.1, power recovery of the 1.1 GHz grade. Read after the grade's settings, whose values stand unless
# set again here.

# synthesis
# Clock gates go only on registers below a regional gate. The always-on units, the synchronizers, the output
# FIFO, the region enables and the registers at ports keep their enable multiplexers, since a gate would put
# them behind the always-on tree's arrival or on a crossing. The holding registers of the map writer and the CP
# buffer keep theirs too: each of their words drives the pins of all four banks, so the registers behind one
# gate would spread over 30 to 160 um, too far for a gate that drives them in place of a leaf buffer.
# A gate drives its registers in place of a leaf buffer, which the single-drive gate is too weak for (60 to 80 ps
# into 16 flip-flops at the slow corner, against 20 to 50 for a leaf buffer).
export SYNTH_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS = 8
export SYNTH_CLOCK_GATE_MAX_BITS = 16
export SYNTH_CLOCK_GATE_UNITS = u_map_writer.* u_map_buffer.* u_perm_gen.* u_pilot.* u_ifft_front.* u_ifft_back.* \
  u_cp_buffer.*
export SYNTH_CLOCK_GATE_EXCEPT = u_axis_rx.* u_config.* u_frame_sched.* u_core_reset_sync.* u_dfe_reset_sync.* \
  u_out_fifo.* u_dfe_tx.* status_event_q u_map_writer.holding_data u_map_writer.holding_address \
  u_cp_buffer.holding_*

# scan stitching and the first placement
# Each macro's clock gate stands this far outside its clock pin, beyond the halo and the clock buffer's site.
export MACRO_GATE_OFFSET = 6.0

# clock tree
# the buffer that feeds the register clock gates of one leaf neighbourhood
export CTS_GATE_FEED_CELL = BUFx16f_ASAP7_75t_SL

# bench runs
RUN_PREFIX := fast_lp_

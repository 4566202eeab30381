# Release 1.3: the decode of unused configuration addresses on spare cells of release 1.2
# Address bit i is u_axis_rx.main_data_q[16 + i]. A pin takes the net on a register pin (INSTANCE/PIN), the
# output of the inverter on that net (~INSTANCE/PIN), another gate's output, or the cluster's tie net (high,
# low). The last gate drives the D pin that 'drives' names, whose old net becomes one of its inputs.

# gate           cell   pins
bit_2_or_1       NAND2  A=u_axis_rx.main_data_q[18]$_DFFE_PP_/QN B=u_axis_rx.main_data_q[17]$_DFFE_PP_/QN
bit_2_nand_1     NAND2  A=~u_axis_rx.main_data_q[18]$_DFFE_PP_/QN B=~u_axis_rx.main_data_q[17]$_DFFE_PP_/QN
upper_offset_ok  OAI22  A1=~u_axis_rx.main_data_q[21]$_DFFE_PP_/QN A2=low B1=~u_axis_rx.main_data_q[20]$_DFFE_PP_/QN B2=bit_2_or_1
offset_bad       NAND2  A=bit_2_nand_1 B=upper_offset_ok
low_bits_ok      NOR2   A=~u_axis_rx.main_data_q[19]$_DFFE_PP_/QN B=offset_bad
high_bits_ok     NOR2   A=~u_axis_rx.main_data_q[23]$_DFFE_PP_/QN B=~u_axis_rx.main_data_q[22]$_DFFE_PP_/QN
unused           NAND2  A=high_bits_ok B=low_bits_ok
abort_next       AO22   A1=status_event_q[1]$_DFF_P_/D A2=high B1=u_axis_rx.config_q$_DFF_P_/D B2=unused drives=status_event_q[1]$_DFF_P_/D

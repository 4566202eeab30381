# the equivalence cases: times in ps

create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
create_clock -name dfe_clk -period 2790 [get_ports dfe_clk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay 300 -clock core_clk [get_ports {data_in[*] load[*] wake core_rst_n}]
set_input_delay 100 -clock dfe_clk [get_ports dfe_rst_n]
set_output_delay 300 -clock core_clk [get_ports {data_out[*]}]
set_output_delay 300 -clock dfe_clk [get_ports {dfe_phase[*]}]

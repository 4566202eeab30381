source flow/corners.tcl
read_db $::env(ECO_BUILD)/eco_routed.odb
set ::clock_tree_built 1
define_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(ECO_BUILD)/reports

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_BUILD)/final.odb
write_def $::env(ECO_BUILD)/final.def
write_verilog $::env(ECO_BUILD)/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_BUILD)/final.spef
read_spef $::env(ECO_BUILD)/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes {shift_slow shift_fast} \
    > $reports/final_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

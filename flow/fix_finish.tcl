source flow/corners.tcl
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# the routed DEF of the start database with the fix's routes copied in
read_def $::env(ECO_BUILD)/final.def
set ::clock_tree_built 1
define_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(ECO_BUILD)/reports
file mkdir $reports

write_db $::env(ECO_BUILD)/final.odb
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
report_worst_slack -max
report_worst_slack -min
report_tns

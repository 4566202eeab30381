source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/global.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

detailed_placement
improve_placement
check_placement -verbose

# timing on placement parasitics with ideal clocks
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/placed_setup.rpt
report_checks -path_delay max -path_group region_enable > $reports/placed_region_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
if {[info exists ::env(FAILING_PATHS_HOOK)]} {
    source $::env(FAILING_PATHS_HOOK)
}
report_design_area
report_worst_slack -max
report_tns

write_db $::env(FLOW_BUILD)/placed.odb
write_def $::env(FLOW_BUILD)/placed.def
write_verilog $::env(FLOW_BUILD)/placed.v

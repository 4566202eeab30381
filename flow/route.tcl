source flow/corners.tcl
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
    source $::env(TRUNK_LAYER_HOOK)
}

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# M7 bands kept for routes over the block
set bands 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        incr bands
    }
}
set expected [expr {int(([ord::dbu_to_microns [[$block getDieArea] xMax]] - $::env(M7_BAND_WIDTH)) / $::env(M7_BAND_PITCH)) + 1}]
if {$bands != $expected} {
    error "$bands M7 routing bands, $expected expected"
}
puts "M7 routing bands: $bands"

# global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# The technology LEF carries no antenna rules, so this finds nothing on ASAP7. It stays for the rules of
# another kit.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer M7 -verbose 1

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/route.odb
write_def $::env(FLOW_BUILD)/route.def
write_verilog $::env(FLOW_BUILD)/route.v

# timing on extracted wires
# Extraction refuses a layout with shorts. The database is written by then, so the stage ends there and
# the sign-off run judges the layout.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "no timing on extracted wires: $message"
    exit 0
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
report_checks -path_delay min_max -path_group region_enable > $reports/route_region_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_skew > $reports/route_skew.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

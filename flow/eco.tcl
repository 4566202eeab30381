source flow/corners.tcl
read_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
define_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
    source $::env(TRUNK_LAYER_HOOK)
}
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# violations on extracted wires
# A layout with shorts can't be extracted, and then gets no timing round: the routed database is passed on.
# Extracted wires reach the timer through a SPEF.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "no round: $message"
    write_db $::env(FLOW_BUILD)/final.odb
    write_def $::env(FLOW_BUILD)/final.def
    write_verilog $::env(FLOW_BUILD)/final.v
    exit 0
}
write_spef $::env(FLOW_BUILD)/route_eco.spef
read_spef $::env(FLOW_BUILD)/route_eco.spef

# scan input hold
# The sign-off timer takes the shift-mode port budgets from a mean scan_clk arrival a few ps later than this
# one, so the scan inputs are held to a hold budget tighter by SCAN_INPUT_HOLD_MARGIN.
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::env(SCAN_INPUT_HOLD_MARGIN)}] [get_ports {scan_in[*] scan_en}]
set_mode func

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [string trim $electrical]
puts [format "before the round, both modes: setup %.2f ps, hold %.2f ps, electrical %s" $setup $hold \
    [expr {$electrical eq "" ? "clean" : "violated"}]]

# one round on the routed database
# Only new and resized cells move: the rest are locked around the legalizer and released afterwards.
if {$setup < 0 || $hold < 0 || $electrical ne ""} {
    remove_fillers
    global_route -start_incremental
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    repair_shift_hold
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer M7 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
}

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
read_spef $::env(FLOW_BUILD)/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes {shift_slow shift_fast} \
    > $reports/final_shift_hold.rpt

source flow/corners.tcl
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
define_modes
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

# macro pin edges
# The macros' M4 supply stripes end 24 nm inside their 24 nm signal pins, closer than the wide-metal spacing.
# A via dropped from M5 onto a pin, or its patch, reaches past the pin towards a stripe end and breaks
# spacing there. An M5 obstruction from the pins' inner edge to just past the stripe ends keeps vias off that
# strip, so each pin is entered along M4 from outside the macro or by a via at its outer edge.
proc pin_edge_strip {inst} {
    set master [$inst getMaster]
    set transform [$inst getTransform]
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                if {$supply} {
                    lappend supplies $rect
                } else {
                    lappend pins $rect
                }
            }
        }
    }
    if {$pins eq "" || $supplies eq ""} {
        return {}
    }
    set outline [$inst getBBox]
    set margin [ord::microns_to_dbu 0.012]
    if {[$inst getOrient] in {MY R180}} {
        set inner [tcl::mathfunc::min {*}[lmap rect $pins { $rect xMin }]]
        set stripe_end [tcl::mathfunc::max {*}[lmap rect $supplies { $rect xMax }]]
        set strip [list [expr {$stripe_end - $margin}] [$outline yMin] $inner [$outline yMax]]
    } else {
        set inner [tcl::mathfunc::max {*}[lmap rect $pins { $rect xMax }]]
        set stripe_end [tcl::mathfunc::min {*}[lmap rect $supplies { $rect xMin }]]
        set strip [list $inner [$outline yMin] [expr {$stripe_end + $margin}] [$outline yMax]]
    }
    lmap value $strip { ord::dbu_to_microns $value }
}

set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set strip [pin_edge_strip $inst]
    if {$strip ne ""} {
        create_obstruction -region $strip -layer M5
        incr strips
    }
}
puts "M5 strips at macro pin edges: $strips"

# global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
if {[info exists ::env(ROUTE_SETUP_HOOK)]} {
    source $::env(ROUTE_SETUP_HOOK)
} else {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold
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
# Extracted wires reach the timer through a SPEF.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "no timing on extracted wires: $message"
    exit 0
}
write_spef $::env(FLOW_BUILD)/route.spef
read_spef $::env(FLOW_BUILD)/route.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/route_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes {shift_slow shift_fast} \
    > $reports/route_shift_hold.rpt
report_checks -path_delay min_max -path_group region_enable > $reports/route_region_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_skew > $reports/route_skew.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps are the block's supply pins. Each VDD and VSS pair sits in the two thirds of M7 left to the
# block, between the bands kept for routes over it.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_offset [expr {$::env(M7_BAND_WIDTH) + ($::env(M7_BAND_PITCH) - $::env(M7_BAND_WIDTH)) / 4 - $core_x0}]
set strap_spacing [expr {($::env(M7_BAND_PITCH) - $::env(M7_BAND_WIDTH)) / 2 - $::env(M7_STRAP_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(CORE_STRAP_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing 0.096 -pitch $::env(CORE_STRAP_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $strap_spacing \
    -pitch $::env(M7_BAND_PITCH) -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own M6 to M7 arrays space their cuts closer than the rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grids
# The macros take their supply on M4, so M5 straps run over them at half the core pitch and reach the core M6 straps.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -halo 0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# straps that cross without a via
# The grid stage leaves out a via where the overlap can't hold one row of cuts, and only warns. With
# GRID_OPEN_CROSSINGS = stop the stage fails instead. Release 3.0 keeps its grid as released, with 12 such
# crossings, which release 3.1 repairs on the routed database.
source flow/grid_crossings.tcl
set open_crossings [report_open_crossings M5 M6]
if {$::env(GRID_OPEN_CROSSINGS) eq "stop" && [llength $open_crossings] > 0} {
    error "[llength $open_crossings] crossings of M5 and M6 supply straps have no via"
}

write_db $::env(FLOW_BUILD)/power.odb
write_def $::env(FLOW_BUILD)/power.def

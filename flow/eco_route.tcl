source flow/corners.tcl
read_db $::env(ECO_BUILD)/eco_placed.odb
set ::clock_tree_built 1
define_modes
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
    source $::env(TRUNK_LAYER_HOOK)
}
set reports $::env(ECO_BUILD)/reports

# the router completes the nets that the edits opened, on the release's global routes elsewhere
detailed_route -output_drc $reports/eco_route_drc.rpt -top_routing_layer M7 -verbose 1

write_db $::env(ECO_BUILD)/eco_routed.odb

# the router's own command keeps the trunk and branch wires on M6
set trunk_nets [lmap net [[ord::get_db_block] getNets] {
    expr {[string match core_clock_* [$net getName]] ? [$net getName] : [continue]}
}]
set_net_routing -layers M6 $trunk_nets

# the router's own command keeps the trunk and branch wires on M6, and the scan_clk feed on M6 and M7
set trunk_nets {}
set feed_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match core_clock_* [$net getName]]} {
        lappend trunk_nets [$net getName]
    } elseif {[string match scan_clock_*_out [$net getName]]} {
        lappend feed_nets [$net getName]
    }
}
set_net_routing -layers M6 $trunk_nets
if {[llength $feed_nets]} {
    set_net_routing -layers M6-M7 $feed_nets
}

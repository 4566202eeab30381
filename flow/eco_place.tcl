source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
define_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
    source $::env(TRUNK_LAYER_HOOK)
}

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(ECO_BUILD)/reports
file mkdir $reports

# cells of the release
# Every placed cell of the release is recorded with its master, so that the edits and repairs below can be
# told from it. Fill comes out first, since the new cells take free sites.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "release: [dict size $start_cells] cells without fill, [dict size $start_nets] nets"

global_route -start_incremental

# edits from the patched netlist
# The edit script names each net of the patched netlist; the release's own net stands in for those that a
# register, port or macro of the release drives.
set net_map {}
set touched_nets {}
set new_cells {}
set reconnected {}

proc eco_net {name} {
    global block net_map
    dict set net_map $name [odb::dbNet_create $block $name]
}

proc eco_driver_net {name driver pin} {
    global block net_map
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        error "driver $driver of $name is not in the release"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$driver/$pin drives no net in the release"
    }
    dict set net_map $name $net
}

proc eco_port_net {name port} {
    global block net_map
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    dict set net_map $name [$bterm getNet]
}

# Bus brackets in a flat name are escaped, as in the release's own names, or the netlist, DEF and SPEF that
# are written later disagree on the name and its pins lose their parasitics.
proc eco_cell {name master_name} {
    global block db new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "$name exists already"
    }
    lappend new_cells $inst
}

proc eco_connect {name pin net_name} {
    global block net_map touched_nets
    set net [dict get $net_map $net_name]
    [[$block findInst $name] findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
}

proc eco_connect_boundary {name pin net_name} {
    eco_connect $name $pin $net_name
}

set clock_candidates {}

proc eco_clock {name siblings} {
    global clock_candidates
    dict set clock_candidates $name $siblings
}

proc eco_reconnect {name pin net_name} {
    global block net_map touched_nets reconnected
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend reconnected $old
    dict set touched_nets [$old getName] $old
    set net [dict get $net_map $net_name]
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

source $::env(ECO_EDITS)
puts "edits: [llength $new_cells] new cells, [llength $reconnected] register inputs taken over"

# dead logic
# A cell of the release that drove only a replaced register input now drives nothing, and is removed with
# every cell that fed only it. Each is listed, because the frozen comparison counts removed cells.
set removed {}
set pending $reconnected
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
        if {[[$driver getMaster] getType] ne "CORE" || [string match *DFF* [[$driver getMaster] getName]] ||
            [string match SDF* [[$driver getMaster] getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                $iterm disconnect
                dict set touched_nets [$input getName] $input
                lappend pending $input
            }
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
set removed_file [open $reports/eco_removed.txt w]
foreach line $removed {
    puts $removed_file $line
}
close $removed_file
puts "dead cells removed: [llength $removed]"

# placement of the new cells
# Each new cell starts at the mean place of the cells it connects to, found by a few rounds of averaging
# from the release's cells, then the legalizer moves it to the nearest free sites. Every cell of the
# release is locked meanwhile, so none of them moves.
set positions {}
foreach inst $new_cells {
    dict set positions [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $positions $name]} {
                    set place [dict get $positions $name]
                    if {$place eq ""} continue
                    lassign $place x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set positions [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    set place [dict get $positions [$inst getName]]
    if {$place eq ""} {
        error "no place found for [$inst getName]"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# clocks of the new registers
# Each new register joins the leaf net of the nearest register of the release that has the same clock, so
# the leaf grows by one short branch.
dict for {name siblings} $clock_candidates {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    dict set touched_nets [$net getName] $net
    puts "clock of $name: [$net getName], from [$best getName] at [format %.1f [ord::dbu_to_microns $best_distance]] um"
}

# repair of the new logic
# Cells and nets of the release are held, so buffers and sizes change only the new logic.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $touched_nets $name]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
puts "cells added: $added"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_BUILD)/eco_placed.odb

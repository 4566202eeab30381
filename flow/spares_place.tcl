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

# cells of the start
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "start: [dict size $start_cells] cells without fill, [dict size $start_nets] nets"

global_route -start_incremental
set touched_nets {}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

# scan chains of the start
# Each chain is followed from its scan_in port through the buffers and inverters between its flip-flops, and
# must end at its scan_out port.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc scan_reaches {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] != 1} {
            error "chain $chain forks after [llength $order] flip-flops"
        }
        set inst [lindex $loads 0]
        lappend order [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    if {![scan_reaches $net "scan_out\[$chain\]"]} {
        error "chain $chain ends after [llength $order] flip-flops without reaching its scan_out"
    }
    lappend chains $order
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# free sites
# Each row keeps the spans of its placed cells, so a swap can see whether the wider scan flip-flop fits where
# the plain one stands.
set row_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

proc sites_free {x0 x1 y name} {
    global row_spans block
    foreach span [dict get $row_spans $y] {
        lassign $span start end other
        if {$other ne $name && $start < $x1 && $end > $x0} {
            return 0
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return 1
        }
    }
    return 0
}

# scan flip-flops for the plain ones
# The conjugate registers of release 1.1 are the only plain flip-flops. Each becomes the scan flip-flop of the
# same drive and flavour under its own name, in place where the sites to its right are free, and otherwise
# where the legalizer finds room.
set swapped {}
set moved {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
        touch $net
    }
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    if {[sites_free $x [expr {$x + [[$scan getMaster] getWidth]}] $y $name]} {
        puts "swap $name: in place"
    } else {
        lappend moved $name
        puts "swap $name: no room beside it"
    }
    lappend swapped $name
}
puts "scan flip-flops swapped: [llength $swapped], [llength $moved] without room"

# stitch
# Each swapped register goes between the two neighbours of a core_clk chain where it lengthens the chain's
# wire least, among the chains that stay within SCAN_CHAIN_SPREAD flip-flops of the others. The dfe_clk chain
# is last and takes none.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
proc spread_after {lengths chain} {
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}
}
set lengths {}
foreach order [lrange $chains 0 [expr {$core_chains - 1}]] {
    lappend lengths [llength $order]
}
foreach name $swapped {
    set inst [$block findInst $name]
    set place [centre $inst]
    set best ""
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        if {[spread_after $lengths $chain] > $::env(SCAN_CHAIN_SPREAD)} continue
        set order [lindex $chains $chain]
        set previous [port_place "scan_in\[$chain\]"]
        for {set position 0} {$position < [llength $order]} {incr position} {
            set next [centre [$block findInst [lindex $order $position]]]
            set cost [expr {[distance $previous $place] + [distance $place $next] - [distance $previous $next]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $position]
            }
            set previous $next
        }
    }
    lassign $best cost chain position
    set order [lindex $chains $chain]
    set next [$block findInst [lindex $order $position]]

    # the new register takes the next one's scan input and scan enable, and feeds its scan input
    set scan_input [$next findITerm SI]
    set input_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $input_net
    set output_net [[$inst findITerm QN] getNet]
    $scan_input connect $output_net
    set enable_net [[$next findITerm SE] getNet]
    [$inst findITerm SE] connect $enable_net
    foreach net [list $input_net $output_net $enable_net] {
        touch $net
    }
    lset chains $chain [linsert $order $position $name]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    puts "stitch $name: chain $chain before [$next getName], [format %.1f [ord::dbu_to_microns $cost]] um of chain wire"
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set order [lindex $chains $chain]
    puts "chain $chain: [llength $order] flip-flops, [lindex $order end] last"
}

# spare clusters
# Every cluster holds the same kit at a site from the sites file. Inputs go to the cluster's own tie cells,
# the NAND inputs high and every other input low, clock pins included, and outputs stay open.
set kit {
    flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2xp33 nand1 NAND2xp33 nor0 NOR2xp33 nor1 NOR2xp33 inv0 INVxp33
    inv1 INVxp33 xor XOR2xp5 aoi22 AOI22xp33 oai22 OAI22xp33 ao22 AO22x1 buf BUFx4
}
set spares {}
set sites [open $::env(SPARE_SITES)]
while {[gets $sites line] >= 0} {
    if {[string match "#*" $line] || [llength $line] == 0} continue
    lassign $line cluster x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set high [odb::dbNet_create $block ${cluster}_high]
    set low [odb::dbNet_create $block ${cluster}_low]
    foreach {role master pin net} [list tiehi TIEHIx1 H $high tielo TIELOx1 L $low] {
        set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] ${cluster}_$role]
        [$inst findITerm $pin] connect $net
        lappend spares $inst
    }
    foreach {role master} $kit {
        set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] ${cluster}_$role]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            $iterm connect [expr {[string match nand* $role] ? $high : $low}]
        }
        lappend spares $inst
    }
    foreach inst [lrange $spares end-14 end] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
close $sites
global_connect
puts "spare cells: [llength $spares]"

# legal sites for the spares and the registers without room; every other cell of the start is locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [lsearch -exact $moved [$inst getName]] < 0 &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach name $moved {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts "moved $name to [format {%.3f %.3f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]"
}

# repair of the new scan connections
# Cells and untouched nets of the start are held, and so are the spares, which repair must neither size nor use.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {([dict exists $start_nets $name] && ![dict exists $touched_nets $name]) || [string match spare_* $name]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode func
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
set_mode shift
report_worst_slack -max
report_worst_slack -min
set_mode func

write_db $::env(ECO_BUILD)/eco_placed.odb

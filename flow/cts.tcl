source flow/corners.tcl
read_db $::env(FLOW_BUILD)/placed.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} {
    ord::microns_to_dbu $value
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# clock cells in the SLVT flavour
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match u_*_clock_mux.u_cell [$inst getName]]} {
        regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL flavour
        $inst swapMaster [$db findMaster $flavour]
        lappend clock_cells $inst
    }
}
puts "clock cells in SLVT: [llength $clock_cells]"

# port buffers
# Every switching port gets a buffer of its own, so no port meets logic straight. Clock inputs and the ports
# under case analysis are left out. scan_clk is no clock in func mode and is held off by hand, since it gets
# a feed sized for the shift-mode tree after the roots are placed.
set_dont_touch [get_nets scan_clk]
buffer_ports
unset_dont_touch [get_nets scan_clk]

# clock roots beside their pins
# Each mux is put just inside the core at the height of its clock pin, so the pin's wire stays short.
proc root_beside_pin {mux_name pin_name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [lindex [[$block findBTerm $pin_name] getBPins] 0]
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set mux [$block findInst $mux_name]
    set width [[$mux getMaster] getWidth]
    if {[$box xMin] < [$core xMin]} {
        set x [expr {[$core xMin] + [microns 1.0] + $width / 2}]
    } else {
        set x [expr {[$core xMax] - [microns 1.0] - $width / 2}]
    }
    place_at $mux $x $y

    # the select inverter of the mux goes with it, or its output wire crosses the die
    set prefix [string range $mux_name 0 [string last . $mux_name]]
    foreach inst [$block getInsts] {
        if {$inst ne $mux && [string match $prefix* [$inst getName]]} {
            set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
            place_at $inst [expr {$x + $side * ($width + [[$inst getMaster] getWidth]) / 2}] $y
        }
    }
    return $mux
}
set core_mux [root_beside_pin u_core_clock_mux.u_cell core_clk]
set dfe_mux [root_beside_pin u_dfe_clock_mux.u_cell dfe_clk]
set core_root [[$core_mux findITerm Y] getNet]
$core_root rename core_clock_root
set dfe_root [[$dfe_mux findITerm Y] getNet]

# loads of core_root: the four regional gates and the always-on registers
set regional_names {u_map_gate.u_cell u_ifft_front_gate.u_cell u_ifft_back_gate.u_cell u_output_gate.u_cell}
set gates {}
set always_on {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $regional_names} {
        lappend gates $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        error "core_root reaches the clock gate [$inst getName], which is no regional gate"
    } else {
        lappend always_on $iterm
    }
}
if {[llength $gates] != 4} {
    error "core_root reaches [llength $gates] regional clock gates, not 4"
}

# trunk centre
# The centre driver sits at the point whose longest Manhattan distance to the four gate clock pins is
# least, so the longest branch is as short as it can be.
set rotated_sum {}
set rotated_difference {}
foreach gate $gates {
    lassign [iterm_centre [$gate findITerm CLK]] x y
    lappend rotated_sum [expr {$x + $y}]
    lappend rotated_difference [expr {$x - $y}]
}
set sum_mid [expr {([tcl::mathfunc::min {*}$rotated_sum] + [tcl::mathfunc::max {*}$rotated_sum]) / 2}]
set difference_mid [expr {([tcl::mathfunc::min {*}$rotated_difference] + [tcl::mathfunc::max {*}$rotated_difference]) / 2}]
set centre_x [expr {($sum_mid + $difference_mid) / 2}]
set centre_y [expr {($sum_mid - $difference_mid) / 2}]
puts [format "trunk centre: %.2f %.2f um" [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# trunk cells
proc towards {x y target_x target_y distance} {
    set dx [expr {$target_x - $x}]
    set dy [expr {$target_y - $y}]
    set length [expr {max(1.0, hypot($dx, $dy))}]
    list [expr {round($x + $dx * $distance / $length)}] [expr {round($y + $dy * $distance / $length)}]
}

# A net never takes its driver's name, since a netlist can't hold a wire and an instance of one name.
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    place_at $inst $x $y
    return $output
}

# The first trunk buffer stands beside the mux, which is a weak cell, and the others split the rest evenly.
set trunk_cell $::env(CTS_TRUNK_CELL)
set trunk_nets [list $core_root]
lassign [iterm_centre [$core_mux findITerm Y]] root_x root_y
set net $core_root
set buffers $::env(CTS_TRUNK_BUFFERS)
for {set index 1} {$index <= $buffers} {incr index} {
    set x [expr {$root_x + ($centre_x - $root_x) * ($index - 1) / $buffers}]
    set y [expr {$root_y + ($centre_y - $root_y) * ($index - 1) / $buffers}]
    if {$index == 1} {
        lassign [towards $root_x $root_y $centre_x $centre_y [microns $::env(CTS_BRANCH_OFFSET)]] x y
    }
    set net [clock_buffer core_clock_trunk_$index $trunk_cell $net $x $y]
    lappend trunk_nets $net
}
set centre_net [clock_buffer core_clock_centre $trunk_cell $net $centre_x $centre_y]
lappend trunk_nets $centre_net

# branch drivers
# Each branch driver stands a few microns from the centre driver towards its load, and its wire runs from
# there to the gate's clock pin. The always-on branch heads for the centroid of its registers.
set offset [microns $::env(CTS_BRANCH_OFFSET)]
set branch_nets {}
set tree_nets {}
foreach gate $gates {
    set region [lindex [split [$gate getName] .] 0]
    set clock_pin [$gate findITerm CLK]
    lassign [towards $centre_x $centre_y {*}[iterm_centre $clock_pin] $offset] x y
    $clock_pin disconnect
    set branch [clock_buffer core_clock_branch_$region $::env(CTS_BRANCH_CELL) $centre_net $x $y]
    $clock_pin connect $branch
    lappend branch_nets $branch
    lappend tree_nets [[$gate findITerm GCLK] getNet]
}
set sum_x 0
set sum_y 0
foreach iterm $always_on {
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
}
lassign [towards $centre_x $centre_y [expr {$sum_x / [llength $always_on]}] [expr {$sum_y / [llength $always_on]}] $offset] x y
set always_on_net [clock_buffer core_clock_branch_always_on $::env(CTS_BRANCH_CELL) $centre_net $x $y]
foreach iterm $always_on {
    $iterm disconnect
    $iterm connect $always_on_net
}
lappend branch_nets $always_on_net
lappend tree_nets $always_on_net $dfe_root
global_connect

# scan_clk feed
# The pin buffer drives the core_clk mux on its own wire, and a chain of repeaters runs to the dfe_clk mux,
# first north to the mux's height and then along it. The repeaters stand SCAN_FEED_SPACING apart, the spacing
# of least delay per micron for the cell on M6 at the slow corner, and the first stands at the pin, so that
# the pin buffer drives the short leg alone.
set scan_net [$block findNet scan_clk]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]
set scan_y [expr {[$core yMin] + [microns 1.0]}]
set scan_loads [$scan_net getITerms]
foreach iterm $scan_loads {
    if {![string match u_*_clock_mux.u_cell [[$iterm getInst] getName]]} {
        error "scan_clk reaches [[$iterm getInst] getName], not only the clock muxes"
    }
    $iterm disconnect
}
set scan_port_net [clock_buffer scan_clock_port $::env(SCAN_FEED_CELL) $scan_net $scan_x $scan_y]
set spacing [microns $::env(SCAN_FEED_SPACING)]
foreach iterm $scan_loads {
    set mux [$iterm getInst]
    lassign [iterm_centre $iterm] mux_x mux_y
    set rise [expr {abs($mux_y - $scan_y)}]
    set leg [expr {abs($mux_x - $scan_x) + $rise}]
    set repeaters [expr {$leg <= $spacing ? 0 : int(ceil(double($leg) / $spacing))}]
    if {[info exists ::env(SCAN_FEED_UNREPEATED)] && [$mux getName] in $::env(SCAN_FEED_UNREPEATED)} {
        set repeaters 0
    }
    set name scan_clock_[string map {u_ {} _clock_mux.u_cell {}} [$mux getName]]
    set net $scan_port_net
    for {set index 0} {$index < $repeaters} {incr index} {
        set distance [expr {$leg * $index / $repeaters}]
        if {$distance <= $rise} {
            set x $scan_x
            set y [expr {$scan_y + ($mux_y > $scan_y ? $distance : -$distance)}]
        } else {
            set x [expr {$scan_x + ($mux_x > $scan_x ? 1 : -1) * ($distance - $rise)}]
            set y $mux_y
        }
        set net [clock_buffer ${name}_$index $::env(SCAN_FEED_CELL) $net $x $y]
    }
    $iterm connect $net
    puts [format "scan_clk leg to %s: %.1f um, %d repeaters" [$mux getName] [ord::dbu_to_microns $leg] $repeaters]
}

# legal sites for the roots, the trunk and the scan_clk feed, which then stay
detailed_placement
foreach inst [$block getInsts] {
    if {[string match core_clock_* [$inst getName]] || [string match scan_clock_* [$inst getName]]
            || $inst in [list $core_mux $dfe_mux]} {
        $inst setPlacementStatus FIRM
    }
}

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well before the registers. Their
# pins leave the tree now and get a buffer each beside a leaf of their region's tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $tree_nets} {
            lappend macro_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "macro clock pins held back: [llength $macro_pins]"

# clock gates below the regional gates
# Every other gate leaves the tree, as the macro pins did, and takes its clock from it afterwards.
set held_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $gates} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net ni $tree_nets} {
        error "clock gate [$inst getName] is not below a regional gate"
    }
    lappend held_gates [list $inst $net]
    $clock_pin disconnect
}
puts "clock gates held back: [llength $held_gates]"

# local trees below the regional gates, the always-on branch and dfe_clk
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $::env(CTS_BUFFERS) -no_inverters \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# macros onto their region's tree
# Each macro clock pin gets its own buffer, fed from the net that feeds the nearest leaf buffer of the same
# tree, so the macro sees the registers' depth and its 25 fF pin loads no register leaf.
proc tree_of {root {through_gates 0}} {
    set nets [list $root]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$through_gates && [string match ICG* [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
                continue
            }
            if {[$master isSequential] || [$master isBlock]} {
                if {$net ni $leaves} {
                    lappend leaves $net
                }
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match BUF* [$master getName]]} {
                lappend nets [$output getNet]
            }
        }
    }
    return $leaves
}
set macro_buffer $::env(CTS_MACRO_CELL)
set count 0
foreach entry $macro_pins {
    lassign $entry pin root
    lassign [iterm_centre $pin] pin_x pin_y
    set best ""
    foreach leaf [tree_of $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] in $gates} continue
        lassign [iterm_centre $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] for [[$pin getInst] getName]"
    }
    set feed [[[[lindex $best 1] getInst] findITerm A] getNet]
    set macro_box [[$pin getInst] getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - [microns 3.0] : $pin_x + [microns 3.0]}]
    set net [clock_buffer macro_clock_[incr count] $macro_buffer $feed $x $pin_y]
    $pin connect $net
}

# gates onto their region's tree
# A register gate stands at the centroid of its flip-flops and takes the net that feeds the nearest leaf
# buffer, in place of a leaf buffer. A gate can't drive a macro clock pin, so the pin keeps its buffer behind
# the gate, and the gate takes the net one level further up, so that the gate and the buffer stand in place
# of two tree levels and the pin keeps its depth.
proc nearest_feed {root x y levels} {
    global gates
    set best ""
    foreach leaf [tree_of $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] in $gates} continue
        set feed [[[$driver getInst] findITerm A] getNet]
        if {$levels == 2} {
            set upper [$feed getFirstOutput]
            if {$upper eq "NULL" || [$upper getInst] in $gates} continue
            set feed [[[$upper getInst] findITerm A] getNet]
        }
        lassign [iterm_centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $feed]
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] with [expr {$levels - 1}] buffers above it"
    }
    return [lindex $best 1]
}
set macro_gates 0
set register_gates 0
set gate_feeds {}
foreach entry $held_gates {
    lassign $entry gate root
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {$pins eq ""} {
        set count_sinks 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [iterm_centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
            incr count_sinks
        }
        place_at $gate [expr {$sum_x / $count_sinks}] [expr {$sum_y / $count_sinks}]
        lassign [iterm_centre [$gate findITerm CLK]] x y
        dict lappend gate_feeds [nearest_feed $root $x $y 1] $gate
        incr register_gates
        continue
    }
    lassign [iterm_centre [$gate findITerm CLK]] x y
    [$gate findITerm CLK] connect [nearest_feed $root $x $y 2]
    foreach pin $pins {
        lassign [iterm_centre $pin] pin_x pin_y
        set macro_box [[$pin getInst] getBBox]
        set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - [microns 3.0] : $pin_x + [microns 3.0]}]
        $pin disconnect
        $pin connect [clock_buffer macro_clock_[incr count] $macro_buffer $output $x $pin_y]
    }
    incr macro_gates
}
global_connect
puts "macro clock buffers: $count, $macro_gates of them behind a macro clock gate"
puts "register clock gates at the centroid of their flip-flops: $register_gates"


# The gates that share a feed net get a buffer of their own beside that net's driver and fed like it, so that
# the buffer and the gates stand in place of the driver and the leaf buffers, and the net above gains no long
# wire. Gates whose feed net comes straight from the regional gate take that net.
set count 0
dict for {feed members} $gate_feeds {
    set driver [[$feed getFirstOutput] getInst]
    if {$driver in $gates} {
        foreach gate $members {
            [$gate findITerm CLK] connect $feed
        }
        continue
    }
    lassign [iterm_centre [$driver findITerm Y]] x y
    set net [clock_buffer gate_feed_[incr count] $::env(CTS_GATE_FEED_CELL) [[$driver findITerm A] getNet] $x $y]
    foreach gate $members {
        [$gate findITerm CLK] connect $net
    }
}
puts "buffers that feed register clock gates: $count"

# region balance
# Every region's mean register latency at the slow corner is brought up to the latest region's with delay
# buffers at the head of its branch. The dfe_clk tree is matched to the same figure as seen from scan_clk,
# which reaches both roots in shift mode, so it is shorter by the lag of the dfe_clk leg.
proc sinks_of {root} {
    set pins {}
    foreach leaf [tree_of $root 1] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}
proc mean_latency {root} {
    set total 0.0
    set pins [sinks_of $root]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

estimate_parasitics -placement
set regions {}
foreach gate $gates {
    set branch_driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    dict set regions [lindex [split [$gate getName] .] 0] [list [[$gate findITerm GCLK] getNet] [$branch_driver getInst]]
}
dict set regions always_on [list $always_on_net [[$always_on_net getFirstOutput] getInst]]
dict set regions dfe [list $dfe_root {}]
set latencies {}
dict for {region entry} $regions {
    dict set latencies $region [mean_latency [lindex $entry 0]]
}
set target [tcl::mathfunc::max {*}[lmap region [dict keys $latencies] {
    expr {$region eq "dfe" ? 0 : [dict get $latencies $region]}
}]]

# a clock on scan_clk for this measurement alone
create_clock -name scan_feed -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_feed]
set feed_arrivals {}
foreach iterm $scan_loads {
    dict set feed_arrivals [[$iterm getInst] getName] [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
delete_clock [get_clocks scan_feed]
set feed_lag [expr {[dict get $feed_arrivals [$dfe_mux getName]] - [dict get $feed_arrivals [$core_mux getName]]}]
puts [format "scan_clk reaches the dfe_clk mux %.1f ps after the core_clk mux" $feed_lag]

# A gated or always-on region is delayed ahead of its branch driver, so each delay cell drives one input
# pin at the centre. The dfe_clk tree is delayed just after its mux, where scan_clk joins it.
dict for {region entry} $regions {
    lassign $entry root branch_driver
    set latency [dict get $latencies $region]
    set goal [expr {$region eq "dfe" ? $target - $feed_lag : $target}]
    set step $::env(CTS_DELAY_STEP)
    set added 0
    while {$goal - $latency > $step / 2 && $added < $::env(CTS_MAX_DELAY_CELLS)} {
        if {$branch_driver ne ""} {
            set prefix core_clock_${region}_delay
            set driver $branch_driver
            set where [list -load_pins [list [sta::db_to_sta_pin [$branch_driver findITerm A]]]]
        } else {
            set prefix dfe_clock_delay
            set driver $dfe_mux
            set where [list -net [$dfe_root getName]]
        }
        set x [ord::dbu_to_microns [[$driver getBBox] xMin]]
        set y [ord::dbu_to_microns [[$driver getBBox] yMin]]
        insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) {*}$where -buffer_name ${prefix}_$added \
            -net_name ${prefix}_${added}_out -location [list $x $y]
        incr added
        estimate_parasitics -placement
        set previous $latency
        set latency [mean_latency $root]
        set step [expr {$latency - $previous}]
    }
    puts [format "region %s: mean latency %.1f ps, %.1f ps after %d delay cells" $region [dict get $latencies $region] \
        $latency $added]
}
global_connect

# trunk, branch, delay and scan_clk feed wires at double spacing, the trunk on M6 and the feed on M6 and M7
# The width tables of M4 to M7 allow no double width (M6 takes 32 nm, then 160 nm), and the router writes such
# wires as taper at the least width and spacing, so the rule widens the spacing only.
create_ndr -name clock_trunk -spacing *2
set trunk_net_names {}
foreach net [$block getNets] {
    if {[string match core_clock_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk_net_names [$net getName]
    } elseif {[string match scan_clock_*_out [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
if {[info exists ::env(TRUNK_LAYER_HOOK)]} {
    source $::env(TRUNK_LAYER_HOOK)
}
set trunk_cells [lmap inst [$block getInsts] {
    expr {[string match core_clock_* [$inst getName]] ? [$inst getName] : [continue]}
}]

# port budgets from the built tree
set ::clock_tree_built 1
define_modes
set scan_feed_cells [lmap inst [$block getInsts] {
    expr {[string match scan_clock_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set scan_feed_nets [concat scan_clk [lmap cell $scan_feed_cells { string cat $cell _out }]]
set_dont_touch [concat $trunk_net_names $trunk_cells $scan_feed_cells $scan_feed_nets]

# repair at both corners, hold in both modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_cts -out_file $reports/cts.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_checks -path_delay min_max -path_group region_enable > $reports/cts_region_enable.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_BUILD)/cts.odb
write_def $::env(FLOW_BUILD)/cts.def

source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# first placement, for the chain order and the clock gates
global_placement -skip_io -density $::env(PLACE_DENSITY)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
    string match {S*DFH*} [[$inst getMaster] getName]
}

# clock domains
set dfe_registers {}
foreach cell [all_registers -clock dfe_clk -cells] {
    dict set dfe_registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc domain {inst} {
    global dfe_registers
    expr {[dict exists $dfe_registers [$inst getName]] ? "dfe" : "core"}
}

# first synchronizer stages
# A flip-flop whose data comes from a flip-flop of the other domain, through at most three gates, is the first
# stage of a synchronizer. It must not end a chain, since its output may be metastable.
proc fan_in_domains {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 3} {
        return {}
    }
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            if {[[$inst getMaster] isSequential]} {
                lappend found [domain $inst]
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[fan_in_domains $input [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
proc first_stage {inst} {
    set own [domain $inst]
    foreach other [fan_in_domains [$inst findITerm D] 0] {
        if {$other ne $own} {
            return 1
        }
    }
    return 0
}

# chains
# Chain 7 holds the dfe_clk flip-flops. The core flip-flops are cut into equal vertical stripes, one a chain,
# and each stripe is walked in rows of a few microns, alternating direction.
set chain_count $::env(SCAN_CHAINS)
set core_cells {}
set dfe_cells {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    lassign [centre $inst] x y
    if {[domain $inst] eq "dfe"} {
        lappend dfe_cells [list $inst $x $y]
    } else {
        lappend core_cells [list $inst $x $y]
    }
}
set core_cells [lsort -integer -index 1 $core_cells]
set stripes [expr {$chain_count - 1}]
set per_stripe [expr {int(ceil([llength $core_cells] / double($stripes)))}]
set row_pitch [ord::microns_to_dbu 4.0]

proc walk {cells row_pitch} {
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set row [expr {$y / $row_pitch}]
        lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set order {}
    foreach cell [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $cell 0]
    }
    return $order
}

set chains {}
for {set chain 0} {$chain < $stripes} {incr chain} {
    set stripe [lrange $core_cells [expr {$chain * $per_stripe}] [expr {($chain + 1) * $per_stripe - 1}]]
    lappend chains [walk $stripe $row_pitch]
}
lappend chains [walk $dfe_cells $row_pitch]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_en [port_net scan_en]
set chain 0
foreach order $chains {
    # a first synchronizer stage moves away from the chain's end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set tail [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $tail]]
    }

    # stitch
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out_port [$block findBTerm scan_out\[$chain\]]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    # the tie cell that held the port low goes once it drives nothing else
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    # scan enable tree: one driver a chain, one leaf buffer for each group of flip-flops in chain order
    set chain_net [odb::dbNet_create $block scan_en_chain_$chain]
    set driver [odb::dbInst_create $block $buffer_master scan_en_chain_${chain}_buffer]
    [$driver findITerm A] connect $scan_en
    [$driver findITerm Y] connect $chain_net
    set sum_x 0
    set sum_y 0
    set group 0
    for {set first 0} {$first < [llength $order]} {incr first $::env(SCAN_EN_GROUP)} {
        set members [lrange $order $first [expr {$first + $::env(SCAN_EN_GROUP) - 1}]]
        set leaf_net [odb::dbNet_create $block scan_en_${chain}_$group]
        set leaf [odb::dbInst_create $block $leaf_master scan_en_${chain}_${group}_buffer]
        [$leaf findITerm A] connect $chain_net
        [$leaf findITerm Y] connect $leaf_net
        set group_x 0
        set group_y 0
        foreach inst $members {
            set se [$inst findITerm SE]
            $se disconnect
            $se connect $leaf_net
            lassign [centre $inst] x y
            incr group_x $x
            incr group_y $y
        }
        set group_x [expr {$group_x / [llength $members]}]
        set group_y [expr {$group_y / [llength $members]}]
        $leaf setLocation $group_x $group_y
        $leaf setPlacementStatus PLACED
        incr sum_x $group_x
        incr sum_y $group_y
        incr group
    }
    $driver setLocation [expr {$sum_x / $group}] [expr {$sum_y / $group}]
    $driver setPlacementStatus PLACED
    puts "chain $chain: [llength $order] flip-flops, [[lindex $order end] getName] last, $group scan enable leaves"
    incr chain
}
global_connect

# clock gates
# Each regional gate is fixed at the centroid of its sinks, with the flip-flop that drives its enable on the
# next site, so the enable path stays short and the four branches of the trunk end near their loads.
set held {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set regional_gates {}
foreach name {u_map_gate.u_cell u_ifft_front_gate.u_cell u_ifft_back_gate.u_cell u_output_gate.u_cell} {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "regional clock gate $name is missing"
    }
    lappend regional_gates $gate
}
foreach gate $regional_gates {
    set sinks [[$gate findITerm GCLK] getNet]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$sinks getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set x [expr {[$core xMin] + (($sum_x / $count - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($sum_y / $count - [$core yMin]) / $row_height) * $row_height}]
    $gate setLocation $x $y
    $gate setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $gate setPlacementStatus PLACED
    lappend held $gate
    # the enable flip-flop and the inverter or buffer behind its output go on the next sites
    set x [expr {$x + [[$gate getMaster] getWidth]}]
    set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        set x [expr {$x + $site_width}]
        $cell setLocation $x $y
        $cell setOrient [$gate getOrient]
        $cell setPlacementStatus PLACED
        lappend held $cell
        set x [expr {$x + [[$cell getMaster] getWidth]}]
        if {[is_register $cell] || [$cell findITerm A] eq "NULL"} break
        set driver [[[$cell findITerm A] getNet] getFirstOutput]
    }
    set flop $cell
    puts "gate [$gate getName]: $count sinks, enable from [$flop getName]"
}

# macro clock gates
# A gate whose clock reaches a macro stands outside the macro's halo at the height of its clock pins, so the
# buffer that the tree stage puts between them has a short wire on both sides.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $regional_gates} continue
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {$pins eq ""} continue
    set macro [[lindex $pins 0] getInst]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set macro_box [$macro getBBox]
    set offset [ord::microns_to_dbu $::env(MACRO_GATE_OFFSET)]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - $offset : $pin_x + $offset}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    $gate setLocation $x $y
    $gate setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $gate setPlacementStatus PLACED
    lappend held $gate
    puts "macro gate [$gate getName]: [llength $pins] clock pins of [$macro getName]"
}

# legal sites for the gates and their enables, which then stay for the timed placement
detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}

write_db $::env(FLOW_BUILD)/scan.odb
write_def $::env(FLOW_BUILD)/scan.def

source flow/libraries.tcl

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design salamis_dlm
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# outline
# The core is sized from the cell and macro areas at the planned utilization. Each flip-flop is counted at
# the size of the scan flip-flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[ord::dbu_to_microns [$scan getWidth]] * [ord::dbu_to_microns [$scan getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set row_height 0.27
set site_width 0.054
set margin $::env(CORE_MARGIN)
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_lines [split [read [open $::env(FLOORPLAN_DEF)]] "\n"]
    foreach line $def_lines {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> x y]} break
    }
}
if {[info exists ::env(CORE_SITES)]} {
    # a derivative's outline, given in sites and rows
    set core_width [expr {$::env(CORE_SITES) * $site_width}]
    set core_height [expr {$::env(CORE_ROWS) * $row_height}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
} elseif {[info exists ::env(FLOORPLAN_DEF)]} {
    set die_width [expr {double($x) / $def_units}]
    set die_height [expr {double($y) / $def_units}]
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    puts [format "outline of %s: %.3f x %.3f um" $::env(FLOORPLAN_DEF) $die_width $die_height]
} else {
    set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
    set core_height [expr {2 * $row_height * round(sqrt($core_area / $::env(CORE_ASPECT)) / (2 * $row_height))}]
    set core_width [expr {$site_width * round($::env(CORE_ASPECT) * $core_height / $site_width)}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# Each group runs west to east in pipeline order. Neighbours form facing pairs (FN then N), since every
# macro has its pins on its west edge, so each pair shares one pin channel.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set halo $::env(MACRO_HALO)

proc macro_row {names x y channel} {
    global halo
    set placed {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "no macro $name"
        }
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        set facing [expr {[llength $placed] % 2 == 0}]
        set location [list [expr {$x < 0 ? $x - $width : $x}] [expr {$y < 0 ? -$y - $height : $y}]]
        place_macro -macro_name $name -location $location -orientation [expr {$facing ? "MY" : "R0"}]
        $inst setPlacementStatus "FIRM"
        lappend placed $name
        set x [expr {$x + $width + ($facing ? $channel : 2 * $halo)}]
    }
    return $x
}

proc macro_names {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc row_width {names channel} {
    global halo
    set width 0.0
    set index 0
    foreach name $names {
        set width [expr {$width + [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]}]
        if {$index < [llength $names] - 1} {
            set width [expr {$width + ($index % 2 == 0 ? $channel : 2 * $halo)}]
        }
        incr index
    }
    return $width
}

if {[info exists ::env(FLOORPLAN_PLAN)]} {
    source $::env(FLOORPLAN_PLAN)
} else {
    # map banks on the north edge, west third; the output buffer's banks on the north edge, east third
    set map_banks [macro_names u_map_buffer.*]
    set cp_banks [macro_names u_cp_buffer.*]
    set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $map_banks 0]] getMaster] getHeight]]
    set north_y [expr {$core_y1 - $halo - $bank_height}]
    macro_row $map_banks [expr {$core_x0 + $halo}] $north_y $::env(MAP_CHANNEL)
    macro_row $cp_banks [expr {$core_x1 - $halo - [row_width $cp_banks $::env(MAP_CHANNEL)]}] $north_y $::env(MAP_CHANNEL)

    # delay lines along the south edge in stage order, each twiddle RAM after the stages of its multiplier
    set delay_line [concat [macro_names u_ifft_front.u_delay1*] [macro_names u_ifft_front.u_delay2*] \
        [macro_names u_ifft_front.u_delay3*] [macro_names u_ifft_front.u_delay4*] [macro_names u_ifft_front.u_twiddle*] \
        [macro_names u_ifft_back.u_delay5*] [macro_names u_ifft_back.u_twiddle*]]
    set delay_width [row_width $delay_line $::env(DELAY_CHANNEL)]
    macro_row $delay_line [expr {($core_x0 + $core_x1 - $delay_width) / 2}] [expr {$core_y0 + $halo}] $::env(DELAY_CHANNEL)

    # the permutation table in the south-west corner, pins toward the generator
    macro_row [macro_names u_perm_gen.*] [expr {$core_x0 + $halo}] [expr {$core_y0 + $halo}] 0

    set channel_groups [list $map_banks $cp_banks $delay_line]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
        error "macro [$inst getName] has no place in the plan"
    }
    incr macro_count
}
puts "macros placed: $macro_count"

# soft blockages over the pin channels of facing pairs
foreach group $channel_groups {
    foreach {west east} $group {
        if {$east eq ""} continue
        set west_box [[$block findInst $west] getBBox]
        set east_box [[$block findInst $east] getBBox]
        set x0 [ord::dbu_to_microns [$west_box xMax]]
        set x1 [ord::dbu_to_microns [$east_box xMin]]
        set y0 [ord::dbu_to_microns [expr {min([$west_box yMin], [$east_box yMin])}]]
        set y1 [ord::dbu_to_microns [expr {max([$west_box yMax], [$east_box yMax])}]]
        create_blockage -region [list [expr {$x0 + $halo}] $y0 [expr {$x1 - $halo}] $y1] -soft
    }
}

# rows around the macros, taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# pins
# A grade drops into the place of release 1.0, so its pins are copied from that layout, shape, layer and status.
proc copy_pins {lines units} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set copied 0
    set name ""
    foreach line $lines {
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^    - (\S+) \+ NET} $line -> name]} {
            set supply [string match {* + SPECIAL *} $line]
            set shapes {}
        } elseif {[regexp {^ +\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            lappend shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^ +\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
            if {$supply} continue
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pin $name of $::env(FLOORPLAN_DEF) is not a port of the design"
            }
            if {[llength $shapes] != 1} {
                error "pin $name has [llength $shapes] shapes"
            }
            foreach old [$bterm getBPins] {
                odb::dbBPin_destroy $old
            }
            set bpin [odb::dbBPin_create $bterm]
            lassign [lindex $shapes 0] layer x0 y0 x1 y1
            set to_dbu [expr {double([$tech getDbUnitsPerMicron]) / $units}]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x + $x0) * $to_dbu)}] \
                [expr {round(($y + $y0) * $to_dbu)}] [expr {round(($x + $x1) * $to_dbu)}] [expr {round(($y + $y1) * $to_dbu)}]
            $bpin setPlacementStatus [string map {FIXED FIRM} $status]
            incr copied
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no pin in $::env(FLOORPLAN_DEF)"
        }
    }
    puts "pins copied: $copied"
}

if {[info exists ::env(FLOORPLAN_PLAN)]} {
    plan_pins [lrange $def_lines [lsearch -regexp $def_lines {^PINS }] end] $def_units
} elseif {[info exists ::env(FLOORPLAN_DEF)]} {
    copy_pins [lrange $def_lines [lsearch -regexp $def_lines {^PINS }] end] $def_units
} else {
    # pins by edge
    set die_mid_y [expr {$die_height / 2}]
    place_pin -pin_name core_clk -layer $::env(PIN_LAYER_H) -location [list 0 $die_mid_y] -force_to_die_boundary
    place_pin -pin_name dfe_clk -layer $::env(PIN_LAYER_H) -location [list $die_width $die_mid_y] -force_to_die_boundary

    # scan_clk just east of the keep-out of the macro in the south-west corner
    # That is the nearest point of the south edge to the core_clk mux that has rows beside it for the pin's buffer.
    # The dfe_clk leg is the longer one, and the dfe_clk tree needs less delay to match.
    set corner_macro ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$corner_macro eq "" || [$box xMin] + [$box yMin] < [[$corner_macro getBBox] xMin] + [[$corner_macro getBBox] yMin]} {
            set corner_macro $inst
        }
    }
    set scan_clock_x [expr {[ord::dbu_to_microns [[$corner_macro getBBox] xMax]] + $halo + $::env(SCAN_CLOCK_PIN_GAP)}]
    place_pin -pin_name scan_clk -layer $::env(PIN_LAYER_V) -location [list $scan_clock_x 0] -force_to_die_boundary

    set west_ports {}
    set east_ports {}
    set south_ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {core_clk dfe_clk scan_clk}} continue
        if {[string match s_axis_* $name]} {
            lappend west_ports $name
        } elseif {[string match m_dfe_* $name]} {
            lappend east_ports $name
        } else {
            lappend south_ports $name
        }
    }
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    set_io_pin_constraint -pin_names $south_ports -region bottom:*
    place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance 5
}

# routing layers, with a third of M7 kept for routes over the block
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set band_pitch $::env(M7_BAND_PITCH)
set band_width $::env(M7_BAND_WIDTH)
for {set x 0.0} {$x + $band_width <= $die_width} {set x [expr {$x + $band_pitch}]} {
    create_obstruction -region [list $x 0 [expr {$x + $band_width}] $die_height] -layer M7
}

write_db $::env(FLOW_BUILD)/floorplan.odb
write_def $::env(FLOW_BUILD)/floorplan.def

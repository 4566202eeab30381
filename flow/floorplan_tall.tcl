# Macro bands and pins of the tall outline, sourced by the floorplan stage in place of its own plan.
# Data enter at the west pins, pass the map banks in the north-west and the front delay lines in the
# north-east, come down through the IFFT back in the middle and leave through the CP banks to the east pins.

set map_banks [macro_names u_map_buffer.*]
set cp_banks [macro_names u_cp_buffer.*]
set front_upper [macro_names u_ifft_front.u_delay1*]
set front_lower [concat [macro_names u_ifft_front.u_delay2*] [macro_names u_ifft_front.u_delay3*] \
    [macro_names u_ifft_front.u_delay4*]]
set front_tables [concat [macro_names u_perm_gen.*] [macro_names u_ifft_front.u_twiddle*]]
set back_tables [concat [macro_names u_ifft_back.u_delay5*] [macro_names u_ifft_back.u_twiddle*]]

proc macro_height {name} {
    ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]
}

# band widths
# Each band holds its groups side by side with the halos at the core's edges and the gaps between groups.
set group_gap $::env(BAND_GROUP_GAP)
set map_width [row_width $map_banks $::env(MAP_CHANNEL)]
set front_width [expr {max([row_width $front_upper $::env(FRONT_CHANNEL)], [row_width $front_lower $::env(FRONT_CHANNEL)])}]
set cp_width [row_width $cp_banks $::env(MAP_CHANNEL)]
set front_tables_width [row_width $front_tables $::env(DELAY_CHANNEL)]
set back_tables_width [row_width $back_tables $::env(DELAY_CHANNEL)]
set band_widths [dict create \
    north [expr {2 * $halo + $map_width + $group_gap + $front_width}] \
    south [expr {2 * $halo + $::env(SOUTH_CORNER) + $front_tables_width + $back_tables_width + $cp_width + 2 * $group_gap}]]
set overrun 0
dict for {band width} $band_widths {
    puts [format "%s band: %.2f of %.2f um" $band $width $core_width]
    if {$width > $core_width + 1e-6} {
        puts [format "ERROR %s band overruns the core by %.2f um" $band [expr {$width - $core_width}]]
        set overrun 1
    }
}
if {$overrun} {
    error "macro bands overrun the core"
}

# north band
# The map banks stand at the north-west, by the input pins. The front delay lines stand at the north-east in
# two rows, stage 1 above and stages 2 to 4 below, nearest the front's logic.
set north_y [expr {$core_y1 - $halo - [macro_height [lindex $map_banks 0]]}]
macro_row $map_banks [expr {$core_x0 + $halo}] $north_y $::env(MAP_CHANNEL)
set front_x [expr {$core_x1 - $halo - $front_width}]
set upper_top [expr {$core_y1 - $halo}]
macro_row $front_upper $front_x -$upper_top $::env(FRONT_CHANNEL)
set lower_top [expr {$upper_top - [macro_height [lindex $front_upper 0]] - 2 * $halo}]
macro_row $front_lower $front_x -$lower_top $::env(FRONT_CHANNEL)

# south band
# The CP banks stand at the south-east, by the output pins. West of them come the back's delay line and
# twiddle table, then the permutation table and the front's twiddle table, each table beside its reader.
set south_y [expr {$core_y0 + $halo}]
set cp_x [expr {$core_x1 - $halo - $cp_width}]
macro_row $cp_banks $cp_x $south_y $::env(MAP_CHANNEL)
set back_x [expr {$cp_x - $group_gap - $back_tables_width}]
macro_row $back_tables $back_x $south_y $::env(DELAY_CHANNEL)
set tables_x [expr {$back_x - $group_gap - $front_tables_width}]
macro_row $front_tables $tables_x $south_y $::env(DELAY_CHANNEL)

set channel_groups [list $map_banks $front_upper $front_lower $cp_banks $back_tables $front_tables]

# pins
# Every pin keeps the edge and the order along it that it has in release 1.0, at new places where the logic
# meets the edge. Places are picked evenly from slots at the edge's pitch inside the edge's free spans, on
# each side of the edge's clock pin.
proc edge_slots {spans pitch} {
    set slots {}
    foreach span $spans {
        lassign $span low high
        for {set position [expr {ceil($low / $pitch) * $pitch}]} {$position <= $high + 1e-6} \
                {set position [expr {$position + $pitch}]} {
            lappend slots $position
        }
    }
    return $slots
}

proc pick_slots {slots count edge} {
    if {$count == 0} {
        return {}
    }
    if {[llength $slots] < $count} {
        error "$edge edge: $count pins for [llength $slots] slots"
    }
    if {$count == 1} {
        return [list [lindex $slots [expr {[llength $slots] / 2}]]]
    }
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $slots [expr {round($index * ([llength $slots] - 1.0) / ($count - 1))}]]
    }
    return $picked
}

proc plan_pins {lines units} {
    global die_width die_height core_x0 core_y0 halo cp_x back_x back_tables_width tables_x front_tables_width cp_banks
    set block [ord::get_db_block]

    # edges and order in the reference layout
    set name ""
    set reference {}
    foreach line $lines {
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^    - (\S+) \+ NET} $line -> name]} {
            set supply [string match {* + SPECIAL *} $line]
        } elseif {[regexp {^ +\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y] && !$supply} {
            lappend reference [list $name $x $y]
        }
    }
    set west_x [tcl::mathfunc::min {*}[lmap pin $reference { lindex $pin 1 }]]
    set east_x [tcl::mathfunc::max {*}[lmap pin $reference { lindex $pin 1 }]]
    set south_y [tcl::mathfunc::min {*}[lmap pin $reference { lindex $pin 2 }]]
    set edges [dict create west {} east {} south {} north {}]
    foreach pin $reference {
        lassign $pin name x y
        if {$x == $west_x} {
            dict lappend edges west [list $y $name]
        } elseif {$x == $east_x} {
            dict lappend edges east [list $y $name]
        } elseif {$y == $south_y} {
            dict lappend edges south [list $x $name]
        } else {
            dict lappend edges north [list $x $name]
        }
    }
    if {[llength [dict get $edges north]] > 0} {
        error "the reference layout has pins on the north edge"
    }

    # free spans and clock pins of each edge
    set mid_y [expr {$die_height / 2}]
    set cp_top [expr {$core_y0 + $halo + [macro_height [lindex $cp_banks 0]] + $halo}]
    set clearance $::env(PIN_MACRO_CLEARANCE)
    set scan_clock_x [expr {$::env(M7_BAND_WIDTH) + $::env(SCAN_CLOCK_PIN_GAP)}]
    set plans [dict create \
        west [list core_clk $mid_y $::env(PIN_LAYER_H) $::env(WEST_PIN_PITCH) \
            [list [list [expr {$mid_y - $::env(WEST_PIN_SPAN)}] $mid_y]]] \
        east [list dfe_clk $mid_y $::env(PIN_LAYER_H) $::env(EAST_PIN_PITCH) [list [list $cp_top $mid_y]]] \
        south [list scan_clk $scan_clock_x $::env(PIN_LAYER_V) $::env(SOUTH_PIN_PITCH) [list \
            [list [expr {$core_x0 + $clearance}] [expr {$tables_x - $clearance}]] \
            [list [expr {$tables_x + $front_tables_width + $clearance}] [expr {$back_x - $clearance}]] \
            [list [expr {$back_x + $back_tables_width + $clearance}] [expr {$cp_x - $clearance}]]]]]

    set placed 0
    dict for {edge plan} $plans {
        lassign $plan clock anchor layer pitch spans
        set order {}
        foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
            lappend order [lindex $entry 1]
        }
        set split [lsearch -exact $order $clock]
        if {$split < 0} {
            error "$clock is not on the $edge edge of the reference layout"
        }
        set below [lrange $order 0 [expr {$split - 1}]]
        set above [lrange $order [expr {$split + 1}] end]
        set below_spans {}
        set above_spans {}
        foreach span $spans {
            lassign $span low high
            if {$low < $anchor - $pitch} {
                lappend below_spans [list $low [expr {min($high, $anchor - $pitch)}]]
            }
            if {$high > $anchor + $pitch} {
                lappend above_spans [list [expr {max($low, $anchor + $pitch)}] $high]
            }
        }
        set positions [concat [pick_slots [edge_slots $below_spans $pitch] [llength $below] "$edge $clock below"] \
            [list $anchor] [pick_slots [edge_slots $above_spans $pitch] [llength $above] "$edge $clock above"]]
        foreach name $order position $positions {
            set location [dict get {west {0 $position} east {$die_width $position} south {$position 0}} $edge]
            place_pin -pin_name $name -layer $layer -location [subst $location] -force_to_die_boundary
            incr placed
        }
        puts [format "%s edge: %d pins from %.3f to %.3f um, %s at %.3f um" $edge [llength $order] \
            [lindex $positions 0] [lindex $positions end] $clock $anchor]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no pin in the reference layout"
        }
    }
    puts "pins placed: $placed"
}

source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# Object queries fail on an empty result while the constraints of each mode are read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
    rename ::sta::$query ::sta::ci_$query
    set checked [string map [list QUERY $query] {
        set found [::sta::ci_QUERY {*}$args]
        if {[llength $found] == 0} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
    proc ::sta::$query {args} $checked
    if {[info commands ::$query] ne ""} {
        rename ::$query {}
    }
    proc ::$query {args} $checked
}
set sdc $::env(CHECK_SDC)
if {[catch {read_sdc $sdc} message]} {
    lappend failures "$sdc: $message"
}

# unconstrained endpoints
# Only func mode is judged here: in shift mode the timer passes no edge through a clock gate whose test
# enable is held at 1, although sign-off times those registers.
if {$sdc eq $::env(SDC_FUNC)} {
    with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
    set unconstrained [string trim $unconstrained]
    if {$unconstrained ne ""} {
        lappend failures "unconstrained endpoints:\n$unconstrained"
    }
}

# macros: placed, fixed, inside the core, on the grid, in N or FN, overlapping nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies: every supply pin on its net, every net a connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed on $sdc: constraints, endpoints, [llength $macros] macros, supplies"

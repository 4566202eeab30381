source flow/libraries.tcl
read_db $::env(CLASSES_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the class of a failing path, from its ends
# Flat synthesis keeps only the registers' names, so a multiplier path is known by a register of the
# multiplier at either end, and a memory read by the macro that starts it.
proc path_class {start end} {
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return ports
    }
    if {[string match {u_*_gate.*/ENA} $end]} {
        return enables
    }
    if {[string match */ENA $end]} {
        return gate_enables
    }
    if {[string match {*u_multiply.*} $start] || [string match {*u_multiply.*} $end] || [string match {*u_rotate*.product*} $end]} {
        return multipliers
    }
    set start_name [get_full_name [get_cells -of_objects [get_pins $start]]]
    set macro [[[[ord::get_db_block] findInst $start_name] getMaster] isBlock]
    if {$macro && [string match {u_ifft_*} $start_name]} {
        return delay_memories
    }
    if {$macro && [string match {u_map_buffer.*} $start_name]} {
        return map_buffer
    }
    return others
}

set classes {multipliers delay_memories map_buffer ports enables gate_enables others}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set total($class) 0.0
    set example($class) ""
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set class [path_class $start $finish]
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start -> $finish"
    }
}

set report [open $::env(CLASSES_REPORT) w]
puts $report [format "%-16s %8s %10s %12s  %s" class endpoints worst_ps tns_ps "worst path"]
set all 0
foreach class $classes {
    incr all $count($class)
    puts $report [format "%-16s %8d %10s %12.1f  %s" $class $count($class) \
        [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}] $total($class) $example($class)]
}
puts $report [format "%-16s %8d" failing $all]
close $report
puts "failing endpoints at the slow corner: $all"

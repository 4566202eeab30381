source flow/corners.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
define_modes
read_spef $::env(PATHS_SPEF)

# worst setup and hold slack into and out of each named register, in every mode at both corners
proc worst {delay direction cell scene} {
    set ends [find_timing_paths -$direction $cell -path_delay $delay -scenes $scene -group_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "-" : [format %.1f $worst]}
}

set names [open $::env(PATHS_REGISTERS)]
set output [open $::env(PATHS_REPORT) w]
puts $output [format "%-48s %-11s %9s %9s %9s %9s" register scene in_setup in_hold out_setup out_hold]
while {[gets $names name] >= 0} {
    set cell [get_cells $name]
    foreach scene {slow fast shift_slow shift_fast} {
        puts $output [format "%-48s %-11s %9s %9s %9s %9s" $name $scene [worst max to $cell $scene] \
            [worst min to $cell $scene] [worst max from $cell $scene] [worst min from $cell $scene]]
    }
}
close $names

# worst setup and hold of every other path, which neither starts nor ends at a named register, in the
# columns of the paths into a register
proc others {delay scene} {
    global named
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach end $ends {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        if {[dict exists $named [file dirname $from]] || [dict exists $named [file dirname $to]]} continue
        return [format "%.1f %s" [get_property $end slack] $to]
    }
    return "-"
}

set named {}
set names [open $::env(PATHS_REGISTERS)]
while {[gets $names name] >= 0} {
    dict set named [get_full_name [get_cells $name]] 1
}
close $names
foreach scene {slow fast shift_slow shift_fast} {
    puts $output [format "%-48s %-11s %9s %9s %9s %9s" other_paths $scene [lindex [others max $scene] 0] \
        [lindex [others min $scene] 0] - -]
    puts "other paths $scene: setup [others max $scene], hold [others min $scene]"
}
close $output

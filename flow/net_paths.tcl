# slow, typical and fast views of the cells in three flavours and of the macros
# The macro views are typical only and serve every corner, with the SDC's wider derate.
define_corners slow typical fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner process} {slow SS typical TT fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set file $lib_dir/asap7sc7p5t_[format $group $flavour $process]
            read_liberty -corner $corner $file
            lappend corner_libraries($corner) $file
        }
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
        lappend corner_libraries($corner) $lib_dir/$macro.lib
    }
}

read_db $::env(PATHS_DB)
set ::clock_tree_built 1

# func and shift modes at every corner, func first so that it takes the corners' scenes
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
foreach corner {slow typical fast} {
    define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
}
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
read_spef $::env(PATHS_SPEF)

set scenes {slow typical fast shift_slow shift_typical shift_fast}
# endpoints counted per path group, up to this many
set path_limit 10000

# worst slack and endpoint count of the paths through a net, or of every path with no net given
proc worst {delay scene {net ""}} {
    if {$net eq ""} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
    } else {
        set ends [find_timing_paths -through $net -path_delay $delay -scenes $scene \
            -group_path_count $::path_limit -endpoint_path_count 1]
    }
    set worst ""
    set endpoint ""
    set endpoints {}
    foreach end $ends {
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        dict set endpoints $pin 1
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint $pin
        }
    }
    if {$worst eq ""} {
        return {- 0 -}
    }
    list [format %.1f $worst] [dict size $endpoints] $endpoint
}

proc row {output name scene values} {
    puts $output [format "%-48s %-13s %9s %9s %9s %9s" $name $scene {*}$values]
}

set output [open $::env(PATHS_REPORT) w]
row $output net scene {setup hold setup_ends hold_ends}

# each listed net in every scene
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set timed {}
set names [open $::env(PATHS_NETS)]
while {[gets $names line] >= 0} {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} continue
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        puts "net $name: not in this layout, skipped"
        foreach scene $scenes {
            row $output $name $scene {- - - -}
        }
        continue
    }
    set rows {}
    set carried 0
    foreach scene $scenes {
        set setup [worst max $scene $net]
        set hold [worst min $scene $net]
        if {[lindex $setup 1] || [lindex $hold 1]} {
            set carried 1
        }
        lappend rows [list $scene [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $hold 1]]
        puts "net $name $scene: setup [lindex $setup 0] at [lindex $setup 2], hold [lindex $hold 0] at [lindex $hold 2]"
    }
    if {!$carried} {
        puts "net $name: no timed path in any scene (a tie net or a constant), skipped"
        foreach scene $scenes {
            row $output $name $scene {- - - -}
        }
        continue
    }
    foreach values $rows {
        row $output $name [lindex $values 0] [lrange $values 1 end]
    }
    lappend timed $net
}
close $names

# pins cut for the other paths: each timed net's driver, or its port, and its register D and SI loads
set cut_pins {}
set cut_ports {}
foreach net $timed {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] == 0 && [llength $ports] == 0} {
        error "net [get_full_name $net] has paths through it but no driver"
    }
    lappend cut_pins {*}$drivers
    lappend cut_ports {*}$ports
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $cell] && [get_property $pin lib_pin_name] in {D SI}} {
            lappend cut_pins $pin
        }
    }
}

# the cuts are constraints of a mode, so each mode gets them
foreach mode {func shift} {
    set_mode $mode
    if {[llength $cut_pins]} {
        set_disable_timing $cut_pins
    }
    if {[llength $cut_ports]} {
        set_disable_timing $cut_ports
    }
}
set_mode func
puts "other paths: [llength $cut_pins] pins and [llength $cut_ports] ports cut for [llength $timed] nets"

# a path still found through a listed net would count in the other paths' row
foreach net $timed {
    foreach scene $scenes {
        foreach delay {max min} {
            if {[lindex [worst $delay $scene $net] 1]} {
                error "paths through [get_full_name $net] remain in $scene after the cuts"
            }
        }
    }
}

# worst setup and hold of every other path
foreach scene $scenes {
    set setup [worst max $scene]
    set hold [worst min $scene]
    row $output other_paths $scene [list [lindex $setup 0] [lindex $hold 0] - -]
    puts "other paths $scene: setup [lindex $setup 0] at [lindex $setup 2], hold [lindex $hold 0] at [lindex $hold 2]"
}
close $output

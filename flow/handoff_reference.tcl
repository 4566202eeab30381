# The reference register of each clock is chosen with every corner of the mode loaded, so that one pin
# serves the whole mode.
source flow/handoff_libraries.tcl
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    read_process_libraries [string toupper $corner] $corner
}
read_verilog $::env(HANDOFF_DIR)/salamis_dlm.v
link_design salamis_dlm
read_spef $::env(HANDOFF_DIR)/salamis_dlm.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set output [open $::env(REFERENCE_FILE) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "$name has no reference register: $words"
    }
    puts $output "$name [get_full_name [lindex $words end]]"
}
close $output

# the project SDC's worst slack at each corner, for comparison with the written SDC
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        puts "$corner $check:"
        report_checks -path_delay $delay -scenes $corner -format slack_only
    }
}

# slow and fast views of the cells in three flavours and of the macros
# The macro views are typical only and serve both corners, with the SDC's wider derate.
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
foreach {corner process} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set file $lib_dir/asap7sc7p5t_[format $group $flavour $process]
            read_liberty -corner $corner $file
            lappend corner_libraries($corner) $file
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
        lappend corner_libraries($corner) $lib_dir/$macro.lib
    }
}

# func and shift modes, each timed at both corners
# The first named mode takes over the scenes of the corners above, so func is read first. Shift mode gets its
# scenes before its SDC is read, because the port budgets are set from the clock arrivals of a timed scene.
proc define_modes {} {
    global corner_libraries
    read_sdc -mode func $::env(SDC_FUNC)
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
    }
    read_sdc -mode shift $::env(SDC_SHIFT)
    set_mode func
}

# Hold and removal in shift mode, where scan_clk reaches both trees and the crossings are real paths.
proc repair_shift_hold {} {
    set_mode shift
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
    set_mode func
}

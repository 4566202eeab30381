# cells in three flavours and the macros at one process corner
# The macro views are typical only and stand in at every corner, with the SDC's wider derate.
proc read_process_libraries {process {corner ""}} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $process]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
        lappend files $lib_dir/$macro.lib
    }
    foreach file $files {
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
}

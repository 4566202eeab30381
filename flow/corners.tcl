# slow and fast views of the cells in three flavours and of the macros
# The macro views are typical only and serve both corners, with the SDC's wider derate.
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
foreach {corner process} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavour $process]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

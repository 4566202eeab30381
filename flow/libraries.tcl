# slow-corner views of the cells in three flavours and of the macros
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

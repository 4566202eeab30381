# one corner a session, so each view has only its own corner's delays
set process [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $process]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The timer sees the extracted wires only once they are read back from the SPEF. Every session writes the same
# file, since one set of RC rules serves all corners.
set views $::env(HANDOFF_DIR)
file mkdir $views
write_spef $views/salamis_dlm.spef
read_spef $views/salamis_dlm.spef
write_timing_model -library_name salamis_dlm_$::env(VIEW_CORNER) $views/salamis_dlm_$::env(VIEW_CORNER).lib

# views that do not depend on the corner
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef $views/salamis_dlm.lef
    write_verilog $views/salamis_dlm.v
    write_sdc $views/salamis_dlm.sdc
    report_clock_latency -digits 1 > $views/salamis_dlm_clock_tree.rpt
    report_clock_skew -digits 1 >> $views/salamis_dlm_clock_tree.rpt
}

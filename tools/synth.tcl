# gatesyn script: salamis_dlm at the slow corner, run from the project root
# environment: SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, TWIDDLE_MULTIPLIERS, THREADS

set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# libraries
# RVT first, since the first file sets the units. The macros' views come last.
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# cells left to later steps or kept out of the netlist
# Scan flip-flops are swapped in after the floorplan, and DFFHQx4 has no scan twin. Fractional-drive cells
# crowd the pins of the lower layers. Clock gates come only from the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# registers as written
# Registers stay under their RTL names and polarity, also where they are constant or equal from reset on,
# because the rtl check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top salamis_dlm -parameter TWIDDLE_MULTIPLIERS=$::env(TWIDDLE_MULTIPLIERS) {*}$::env(SYNTH_SOURCES)
link_design salamis_dlm

# the regional clock gates are kept as instantiated
set_dont_touch [get_cells {u_*_gate.*}]

# clock gates on shared enables, for a level whose settings name the cell and the registers
# Registers of the named instances may get a gate, those of the excepted ones never. The gates' test enables
# are tied low here and joined to test_mode with the scan flip-flops.
if {[info exists ::env(SYNTH_CLOCK_GATE_CELL)]} {
    unset_dont_use $::env(SYNTH_CLOCK_GATE_CELL)
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
        -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) -except $::env(SYNTH_CLOCK_GATE_EXCEPT) $::env(SYNTH_CLOCK_GATE_UNITS)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a late derate above the layout's, for what placement loses
set_timing_derate -late $::env(SYNTH_LATE_DERATE)

synthesize -effort high -stages $out/stages
write_hints $out/hints
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v

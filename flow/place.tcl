source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the swapped flip-flops are the only scan flops the repair may use, and no clock gate is added
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# repair on placement parasitics
# scan_clk is no clock in func mode, and its feed is built with the clock tree, so repair leaves it alone.
estimate_parasitics -placement
set_dont_touch [get_nets scan_clk]
repair_design
write_db $::env(FLOW_BUILD)/global_electrical.odb
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

report_design_area
report_worst_slack -max
report_tns

write_db $::env(FLOW_BUILD)/global.odb
write_def $::env(FLOW_BUILD)/global.def

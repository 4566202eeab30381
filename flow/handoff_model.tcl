# one mode at one corner a session, so that no view carries another corner's delays
source flow/handoff_libraries.tcl
read_process_libraries [string toupper $::env(VIEW_CORNER)]
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(HANDOFF_DIR)/salamis_dlm.spef
read_sdc $::env(VIEW_SDC)

set name salamis_dlm_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -library_name $name $::env(HANDOFF_DIR)/$name.lib

read_db $::env(ECO_START)

# spare inputs off their tie nets and onto the logic, spare outputs onto new nets, and the rewired D pin
source $::env(FIX_EDITS)

write_db $::env(ECO_BUILD)/fix_edited.odb
write_def $::env(ECO_BUILD)/fix_edited.def

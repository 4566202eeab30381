read_db $::env(FLOW_BUILD)/final.odb
set views $::env(HANDOFF_DIR)

# abstract and netlist, ahead of extraction, which drops the router's patches
# The M7 obstructions kept the block's own routes out of the bands left to the top level. They would close
# those bands in the abstract, so they are removed here, and this session writes no database.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views/salamis_dlm.lef
write_verilog $views/salamis_dlm.v

# via resistances
# The technology LEF gives the top cut layer none. These are the kit's values from its RC settings, in ohms,
# as the sign-off extraction sets them.
set tech [ord::get_db_tech]
foreach {layers ohms} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
    foreach name $layers {
        [$tech findLayer $name] setResistance $ohms
    }
}

# parasitics, read back by every timing session
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/salamis_dlm.spef

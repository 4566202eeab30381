set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(ECO_BUILD)/fix_edited.def
file mkdir $::env(ECO_BUILD)/reports
set block [ord::get_db_block]

# nets of the fix lose their wires and are routed again
set fix_nets {}
set names [open $::env(FIX_NETS)]
while {[gets $names name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the fix is not in the design"
    }
    dict set fix_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $names

# every other net keeps its wires as special wires, which the router treats as fixed shapes; the router
# would otherwise move neighbours and clock wires, whatever their wire type
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held, nets of the fix: [dict size $fix_nets]"

# M2 to M7 only, so that M1 and the base layers keep their masks; the M7 bands stay closed by their blockages
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(ECO_BUILD)/reports/fix_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_def $::env(ECO_BUILD)/fix_routed.def

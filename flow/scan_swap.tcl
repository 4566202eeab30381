source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/power.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# scan flip-flops
# Every plain rising-edge flip-flop becomes the scan flip-flop of the same drive and flavour, under its own
# name. Its scan input stays open until the chains are stitched by place.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "scan flip-flops: $swapped"

write_db $::env(FLOW_BUILD)/scan_swap.odb
write_def $::env(FLOW_BUILD)/scan_swap.def

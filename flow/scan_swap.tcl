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

# test enables of the clock gates from synthesis
# Synthesis ties them low. They join test_mode, as the regional gates do, so every gated register shifts.
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $test_mode} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "clock gate [$inst getName] has its test enable neither on test_mode nor on a tie"
    }
    $test_enable disconnect
    $test_enable connect $test_mode
    if {$net ni $ties} {
        lappend ties $net
    }
    incr joined
}
foreach net $ties {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
    }
}
puts "clock gate test enables joined to test_mode: $joined"

write_db $::env(FLOW_BUILD)/scan_swap.odb
write_def $::env(FLOW_BUILD)/scan_swap.def

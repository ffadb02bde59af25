# Scan swap of every plain flop to its scan twin, shifted by scan_en

source [file dirname [info script]]/common.tcl
open_stage 2_pdn
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# DFFASRHQNx1 has no scan twin (no ASAP7 scan flop has a reset), so the reset
# synchronizers' first two stages stay plain and out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        if {[regexp {^DFF} $name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }
    # The masters differ in pins, so the flop is rebuilt under its own name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low, and
# would stop the clock of their registers in shift. Each takes scan_en, and a
# tie cell left without loads goes.
set gates_joined 0
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr ties_removed
        }
    }
}
global_connect

puts "Scan swap: $swapped flops swapped, [llength $kept] kept plain"
puts "Scan swap: $gates_joined clock gates joined to scan_en, $ties_removed tie cells removed"
foreach name $kept {
    puts "  kept $name"
}
if {$swapped == 0} {
    error "no flop was swapped"
}

save_stage 3_scan_swap

# One Rev B change on the routed database, then the route of its nets only

source [file dirname [info script]]/common.tcl

set stage $::env(REVB_STAGE)
set edits $::env(REVB_EDITS)
read_libraries
read_db $::env(REVB_IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Edits
# Spares and their tie nets are dont_touch from the spare stage. The mark is
# lifted for each connection and set again on everything that the edit used.
set touched {}
set gates {}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
}
proc connect_pin {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "no instance $inst_name or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set was [$iterm getNet]
    if {$was ne "NULL"} {
        dict set ::touched [$was getName] $was
        $was setDoNotTouch 0
    }
    set spare [$inst isDoNotTouch]
    if {$spare} {
        dict set ::gates $inst_name [[$inst getMaster] getName]
        $inst setDoNotTouch 0
    }
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    dict set ::touched $net_name $net
    if {$spare} {
        $inst setDoNotTouch 1
    }
}

global_route -start_incremental
source $edits
puts [format "Rev B %s: %d spare gates connected, %d nets touched" $stage [dict size $gates] [dict size $touched]]
dict for {name master} $gates {
    puts "  gate $name $master"
}

# Old wires of the touched nets go, so that no stub meets a pin that now
# belongs to another net.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/$stage.drc.rpt -droute_end_iter $droute_iterations -verbose 1

# Spares' tie nets keep their dont_touch mark
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Every touched net with two pins or more must have a wire now.
set open 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        puts "FAIL net $name has no wire"
        incr open
    }
}
if {$open > 0} {
    error "$open touched nets left unrouted"
}
save_stage $stage

# Scan stitching by location, with 15 chains on clk split by region and one on ring_clk

source [file dirname [info script]]/common.tcl
open_stage 5_spares
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock root of a net, traced back through buffers, inverters and clock gates to a port
proc clock_port {net} {
    global clock_roots
    set start $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[info exists clock_roots([$net getName])]} {
            return $clock_roots([$net getName])
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set clock_roots([$start getName]) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$start getName] has neither a port nor a driver"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            if {[llength $inputs] != 1} {
                error "clock of [$start getName] passes [$inst getName], which is no buffer, inverter or clock gate"
            }
            set through [lindex $inputs 0]
        }
        set net [$through getNet]
    }
    error "clock of [$start getName] is deeper than 32 cells"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops by domain
set flops_clk {}
set flops_ring {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        clk { lappend flops_clk $inst }
        ring_clk { lappend flops_ring $inst }
        default { error "[$inst getName] is clocked from $port" }
    }
    if {[regexp $sync_first_stage_pattern [$inst getName]]} {
        lappend first_stages $inst
    }
}

# A synchronizer's first stage goes right before its second, so it drives
# nothing but that flop and never ends a chain.
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                if {![$load isBlock] && ![regexp {^(SDF|DFF|ICG)} [[$load getMaster] getName]]} {
                    lappend next [[$load getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    return NULL
}

array set follower {}
array set led {}
foreach inst $first_stages {
    set second [second_stage $inst]
    if {$second eq "NULL"} {
        error "no second stage found behind [$inst getName]"
    }
    set follower([$inst getName]) $second
    set led([$second getName]) 1
}

# Units are single flops or first and second stage together, placed at the first.
proc units_of {flops} {
    global follower led
    set units {}
    foreach inst $flops {
        if {[info exists led([$inst getName])]} {
            continue
        }
        set members [list $inst]
        if {[info exists follower([$inst getName])]} {
            lappend members $follower([$inst getName])
        }
        lappend units [concat [centre $inst] [list $members]]
    }
    return $units
}

# Boustrophedon order in bands of scan_band, so each link runs to a neighbour.
proc snake {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int(floor($y / $::scan_band))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[lindex $item 2 2]
    }
    return $order
}

# Regions of equal count, columns first
proc split_units {units count} {
    set columns [expr {int(ceil(sqrt($count * 1.6)))}]
    while {$count % $columns != 0} {
        incr columns -1
    }
    set rows [expr {$count / $columns}]
    set by_x [lsort -real -index 0 $units]
    set regions {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $by_x] / $columns}]
        set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
        set by_y [lsort -real -index 1 [lrange $by_x $first $last]]
        for {set row 0} {$row < $rows} {incr row} {
            set first [expr {$row * [llength $by_y] / $rows}]
            set last [expr {($row + 1) * [llength $by_y] / $rows - 1}]
            lappend regions [lrange $by_y $first $last]
        }
    }
    return $regions
}

set chains {}
foreach region [split_units [units_of $flops_clk] $scan_chains_clk] {
    lappend chains [snake $region]
}
lappend chains [snake [units_of $flops_ring]]
if {$scan_chain_ring != [llength $chains] - 1} {
    error "the ring_clk chain must be the last"
}

# Stitching
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low, so their old drivers are removed.
proc free_scan_out {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
            set net NULL
        }
    }
}

set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port for chain $index"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [net_of [$inst findITerm QN] scan_chain_${index}_[$inst getId]]
    }
    free_scan_out $scan_out
    $scan_out connect $net

    set last [lindex $chain end]
    if {[regexp $sync_first_stage_pattern [$last getName]]} {
        error "chain $index ends on a synchronizer's first stage [$last getName]"
    }
    set length 0.0
    set previous [centre [lindex $chain 0]]
    foreach inst $chain {
        set here [centre $inst]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    set domain [expr {$index == $scan_chain_ring ? "ring_clk" : "clk"}]
    puts [format "Chain %2d on %-8s %5d flops, %7.0f um between flops, ends on %s" \
        $index $domain [llength $chain] $length [$last getName]]
    incr index
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement
report_design_area

save_stage 6_scan_stitch
write_verilog $pnr_dir/6_scan_stitch.v

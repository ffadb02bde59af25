# Floorplan and scan targets, held against a placed DEF and the layout settings

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/pending.tcl
set limits_file [file dirname [info script]]/../signoff/drongo_ce.limits.toml

# Targets
# Placed, before the tree, hold buffers and repair that bring it to 52% routed
set utilization_window {0.47 0.53}
set aspect_target 1.6
set aspect_tolerance 0.05
set chains_on_clk 15
set chains_on_ring 1
set spare_reach_target 30.0
set cluster_reach_target 15.0
set spare_share_window {0.015 0.03}
set sample_step 5.0

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
    error "no DEF at $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Settings
verdict "settings utilization" [expr {abs($target_utilization - 0.52) < 1e-6}] "target $target_utilization, planned 0.52"
verdict "settings aspect" [expr {abs($core_aspect - $aspect_target) < 1e-6}] "target $core_aspect, planned $aspect_target"
verdict "settings chains" [expr {$scan_chains_clk == $chains_on_clk && $scan_chain_ring == $chains_on_clk}] \
    "$scan_chains_clk chains on clk, ring_clk chain at $scan_chain_ring"
verdict "settings spares" [expr {$spare_reach == $spare_reach_target && $spare_cluster_reach == $cluster_reach_target \
    && $spare_cluster_units eq {u_drain u_split}}] "reach $spare_reach um, clusters $spare_cluster_reach um at $spare_cluster_units"

set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_signal_layer] \
        || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer]} {
    error "no routing layers in $limits_file"
}
proc level {layer} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
        error "no layer $layer"
    }
    return [$found getRoutingLevel]
}
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
verdict "settings routing layers" [expr {$top_signal_layer eq $limit_signal_layer && $signal_top eq $limit_signal_layer \
    && [level $clock_top] <= [level $limit_signal_layer] && $top_supply_layer eq $limit_supply_layer}] \
    "signals $signal_layers, clocks $clock_layers, supply to $top_supply_layer; limits $limit_signal_layer and $limit_supply_layer"

# Utilization and shape
set used 0.0
foreach inst [concat $macros $cells $taps] {
    set box [$inst getBBox]
    set used [expr {$used + [to_um [$box getDX]] * [to_um [$box getDY]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set utilization_ok [expr {$utilization >= [lindex $utilization_window 0] && $utilization <= [lindex $utilization_window 1]}]
set utilization_detail [format "%.1f%% of a %.1f x %.1f um core (cells, spares, taps and macros)" \
    [expr {100 * $utilization}] $core_width $core_height]

# An open item listed with its figure stands in place of a failure, up to that figure
set utilization_listed [pending_figure utilization_placed]
if {!$utilization_ok && $utilization_listed ne "" && 100 * $utilization <= $utilization_listed} {
    puts "OPEN utilization: $utilization_detail, outside [expr {100 * [lindex $utilization_window 0]}]% to [expr {100 * [lindex $utilization_window 1]}]%, listed up to $utilization_listed% as utilization_placed in signoff/pending"
} else {
    verdict utilization $utilization_ok $utilization_detail
}
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format "%.3f" $aspect]

# Macros
set plan {
    fakeram_256x128 {u_rob\M.*u_ram_b0_l[0-3]\M} 4 MY south
    fakeram_256x128 {u_rob\M.*u_ram_b1_l[0-3]\M} 4 R0 south
    fakeram7_64x256 {u_stage_ram_lo\M} 1 R0 south
    fakeram7_64x256 {u_stage_ram_hi\M} 1 MY south
    fakeram_256x128 {u_desc_ram_lo\M} 1 MY north
    fakeram_256x128 {u_desc_ram_hi\M} 1 R0 north
    fakeram_256x64 {u_req_ram\M} 1 MY north
    fakeram_256x64 {u_wr_ram\M} 1 R0 north
    fakeram_256x64 {u_fault_ram_lo\M} 1 MY north
    fakeram_256x64 {u_fault_ram_hi\M} 1 R0 north
}
proc macros_matching {master pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
verdict "macro count" [expr {[llength $macros] == 16}] "[llength $macros] macros"
foreach {master pattern count orient side} $plan {
    set found [macros_matching $master $pattern]
    set wrong {}
    foreach inst $found {
        set box [$inst getBBox]
        set placed [expr {$side eq "south" ? [to_um [$box yMin]] < $core_y0 + 2 * $south_band \
            : [to_um [$box yMax]] > $core_y1 - $macro_y_step - 0.01}]
        if {[$inst getOrient] ne $orient} {
            lappend wrong "[$inst getName] in [$inst getOrient]"
        } elseif {!$placed} {
            lappend wrong "[$inst getName] off the $side edge"
        }
    }
    verdict "macro $pattern" [expr {[llength $found] == $count && [llength $wrong] == 0}] \
        "[llength $found] of $count $master, $orient on the $side edge[expr {[llength $wrong] ? ", not: $wrong" : ""}]"
}

# Every memory pin must lie on an M4 track, or the router finds no way in.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set off_track {}
if {$m4_grid eq "NULL"} {
    lappend off_track "no M4 tracks in the layout"
    set track_step 0
} else {
    lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
}
foreach inst [expr {$track_step > 0 ? $macros : {}}] {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend off_track "[$inst getName] in [$inst getOrient]"
        continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set centre_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
                if {($centre_y - $track_origin) % $track_step != 0} {
                    lappend off_track "[$inst getName]/[$mterm getName]"
                }
            }
        }
    }
}
verdict "memory pins on M4 tracks" [expr {[llength $off_track] == 0}] \
    "[llength $off_track] off track[expr {[llength $off_track] ? ", first [lrange $off_track 0 2]" : ""}]"

# Each reorder-buffer lane faces its banks across one channel, and lanes 0-1 and
# 2-3 abut back to back on the west and the east.
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set bank0 [macros_matching fakeram_256x128 "u_rob\\M.*u_ram_b0_l$lane\\M"]
    set bank1 [macros_matching fakeram_256x128 "u_rob\\M.*u_ram_b1_l$lane\\M"]
    if {[llength $bank0] != 1 || [llength $bank1] != 1} {
        verdict "lane $lane" 0 "banks missing"
        lappend lanes {}
        continue
    }
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    set channel [to_um [expr {[$box1 xMin] - [$box0 xMax]}]]
    verdict "lane $lane channel" [expr {$channel > 0.5 * $lane_channel && $channel < 2 * $lane_channel \
        && [$box0 yMin] == [$box1 yMin]}] [format "%.2f um between bank 0 and bank 1" $channel]
    lappend lanes [list [to_um [$box0 xMin]] [to_um [$box1 xMax]]]
}
foreach {left right} {0 1 2 3} {
    if {![llength [lindex $lanes $left]] || ![llength [lindex $lanes $right]]} {
        verdict "lanes $left and $right back to back" 0 "a lane is missing"
        continue
    }
    set gap [expr {[lindex $lanes $right 0] - [lindex $lanes $left 1]}]
    verdict "lanes $left and $right back to back" [expr {abs($gap) < 0.01}] [format "%.3f um between them" $gap]
}
if {[llength [lindex $lanes 1]] && [llength [lindex $lanes 2]]} {
    verdict "lanes by side" [expr {[lindex $lanes 1 1] <= ($core_x0 + $core_x1) / 2 && [lindex $lanes 2 0] >= ($core_x0 + $core_x1) / 2}] \
        "lanes 0-1 west, 2-3 east"
}

# Keep-outs
# No cell may stand in a memory's halo, and the pin strips are left mostly to wires.
set cell_boxes {}
foreach inst $cells {
    set cell [$inst getBBox]
    lappend cell_boxes [list [to_um [$cell xMin]] [to_um [$cell yMin]] [to_um [$cell xMax]] [to_um [$cell yMax]] [$inst getName]]
}
set in_halo {}
set worst_strip 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[to_um [$box xMin]] - $macro_halo_x + 0.001}]
    set x1 [expr {[to_um [$box xMax]] + $macro_halo_x - 0.001}]
    set y0 [expr {[to_um [$box yMin]] - $macro_halo_y + 0.001}]
    set y1 [expr {[to_um [$box yMax]] + $macro_halo_y - 0.001}]
    if {[$macro getOrient] eq "MY"} {
        set strip [list [to_um [$box xMax]] [expr {[to_um [$box xMax]] + $pin_keepout}]]
    } else {
        set strip [list [expr {[to_um [$box xMin]] - $pin_keepout}] [to_um [$box xMin]]]
    }
    set strip_area 0.0
    foreach cell $cell_boxes {
        lassign $cell cx0 cy0 cx1 cy1 name
        if {$cy1 <= $y0 || $cy0 >= $y1} {
            continue
        }
        if {$cx1 > $x0 && $cx0 < $x1} {
            lappend in_halo $name
        }
        set overlap [expr {min($cx1, [lindex $strip 1]) - max($cx0, [lindex $strip 0])}]
        if {$overlap > 0 && $cy0 >= [to_um [$box yMin]] && $cy1 <= [to_um [$box yMax]]} {
            set strip_area [expr {$strip_area + $overlap * ($cy1 - $cy0)}]
        }
    }
    set share [expr {$strip_area / ($pin_keepout * [to_um [$box getDY]])}]
    set worst_strip [expr {max($worst_strip, $share)}]
}
verdict "keep-out halos" [expr {[llength $in_halo] == 0}] \
    "[llength $in_halo] cells inside a memory's halo[expr {[llength $in_halo] ? ": [lrange $in_halo 0 4]" : ""}]"
verdict "keep-out pin strips" [expr {$worst_strip <= 0.25}] [format "fullest pin strip %.0f%% taken by cells" [expr {100 * $worst_strip}]]

# Pins
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    if {[$box yMin] <= $::die_y0} { return south }
    if {[$box yMax] >= $::die_y1} { return north }
    if {[$box xMin] <= $::die_x0} { return west }
    if {[$box xMax] >= $::die_x1} { return east }
    return inside
}
set sides {
    south {axi_*}
    north {mmu_* clk}
    west {desc_* ring_in_* ring_clk rst_n ring_rst_n}
    east {ring_out_* scan_* test_mode}
}
set misplaced {}
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted none
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $limit_signal_layer]} {
                set pin_layers_ok 0
            }
        }
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
verdict "pin layers" $pin_layers_ok "every port pin at or below $limit_signal_layer"

set clock_pin [$block findBTerm clk]
if {$clock_pin ne "NULL" && [llength [$clock_pin getBPins]]} {
    set box [$clock_pin getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ($die_x0 + $die_x1) / 2.0) / ($die_x1 - $die_x0)}]
    verdict "clk pin" [expr {[pin_edge $clock_pin] eq "north" && $offset < 0.02}] \
        [format "%.1f%% of the width from the middle of the north edge" [expr {100 * $offset}]]
} else {
    verdict "clk pin" 0 "no clk pin"
}

set lane_misses 0
for {set lane 0} {$lane < 4} {incr lane} {
    if {![llength [lindex $lanes $lane]]} {
        incr lane_misses
        continue
    }
    lassign [lindex $lanes $lane] x0 x1
    for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
        set bterm [$block findBTerm "axi_rdata\[$bit\]"]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            incr lane_misses
            continue
        }
        set box [$bterm getBBox]
        set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x < $x0 || $x > $x1} {
            incr lane_misses
        }
    }
}
verdict "read data under its lanes" [expr {$lane_misses == 0}] "$lane_misses of 512 axi_rdata pins outside their lane"

set previous -1
set order_misses 0
for {set byte 0} {$byte < 64} {incr byte} {
    foreach name [concat [lmap bit {0 1 2 3 4 5 6 7} {format "axi_wdata\[%d\]" [expr {8 * $byte + $bit}]}] [list "axi_wstrb\[$byte\]"]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            incr order_misses
            continue
        }
        set x [[$bterm getBBox] xMin]
        if {$x < $previous} {
            incr order_misses
        }
        set previous $x
    }
}
verdict "write data in byte order" [expr {$order_misses == 0}] "$order_misses of 576 axi_wdata and axi_wstrb pins out of order"

# Chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_port {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            set through [$inst findITerm A]
        }
        if {$through eq "NULL"} {
            return none
        }
        set net [$through getNet]
    }
    return none
}
# The next scan input on a chain net, through any buffers or inverters that repair put in
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    return NULL
}
proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
array set on_chain {}
set chain_count 0
for {set index 0} {$index < $chains_on_clk + $chains_on_ring} {incr index} {
    set wanted [expr {$index < $chains_on_clk ? "clk" : "ring_clk"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict "chain $index" 0 "scan_in\[$index\] drives nothing"
        continue
    }
    set flop [next_scan_input [$scan_in getNet]]
    set length 0
    set domains {}
    set last NULL
    set ended 0
    while {$flop ne "NULL" && $length <= [llength $scan_flops]} {
        incr length
        set on_chain([$flop getName]) $index
        set domain [clock_port [[$flop findITerm CLK] getNet]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[reaches_port $net "scan_out\[$index\]"]} {
            set ended 1
            break
        }
        set flop [next_scan_input $net]
    }
    set last_name [expr {$last eq "NULL" ? "nothing" : [$last getName]}]
    set ok [expr {$ended && $length > 0 && $domains eq [list $wanted] \
        && ![regexp $sync_first_stage_pattern $last_name]}]
    verdict "chain $index" $ok "$length flops on [join $domains ,] (wanted $wanted), [expr {$ended ? "ends" : "does not reach scan_out"}] on $last_name"
    if {$ended} {
        incr chain_count
    }
}
verdict "chain count" [expr {$chain_count == $chains_on_clk + $chains_on_ring}] \
    "$chain_count chains from scan_in to scan_out, $chains_on_clk on clk and $chains_on_ring on ring_clk wanted"
set off_chain {}
foreach inst $scan_flops {
    if {![info exists on_chain([$inst getName])]} {
        lappend off_chain [$inst getName]
    }
}
verdict "every scan flop on a chain" [expr {[llength $off_chain] == 0}] \
    "[llength $off_chain] of [llength $scan_flops] off every chain[expr {[llength $off_chain] ? ": [lrange $off_chain 0 4]" : ""}]"

# Spares
array set groups {}
foreach inst $cells {
    if {[regexp {^spare_(.+)_(\d+)_} [$inst getName] -> kind number]} {
        lappend groups(${kind}_$number) $inst
    }
}
set group_cells [llength [concat $spare_group $spare_tie]]
set complete {}
set incomplete {}
set untied {}
foreach key [array names groups] {
    set members $groups($key)
    if {[llength $members] != $group_cells} {
        lappend incomplete $key
        continue
    }
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
                lappend untied "[$inst getName] off clk"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                    lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isOutputSignal] && ![string match TIE* $master] && [$iterm getNet] ne "NULL" \
                    && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend untied "[$inst getName] drives a load"
            }
        }
    }
    lappend complete [list $key [::tcl::mathfunc::min {*}$xs] [::tcl::mathfunc::min {*}$ys] \
        [::tcl::mathfunc::max {*}$xs] [::tcl::mathfunc::max {*}$ys] $members]
}
verdict "spare groups complete" [expr {[llength $incomplete] == 0 && [llength $complete] > 0}] \
    "[llength $complete] complete, [llength $incomplete] incomplete"
verdict "spare inputs tied, outputs free" [expr {[llength $untied] == 0}] \
    "[llength $untied] faults[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}]"

proc farthest {group x y} {
    lassign $group key x0 y0 x1 y1
    return [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
}
set uncovered 0
set samples 0
for {set y [expr {$core_y0 + $sample_step / 2}]} {$y < $core_y1} {set y [expr {$y + $sample_step}]} {
    for {set x [expr {$core_x0 + $sample_step / 2}]} {$x < $core_x1} {set x [expr {$x + $sample_step}]} {
        incr samples
        set covered 0
        foreach group $complete {
            if {[farthest $group $x $y] <= $spare_reach_target} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr uncovered
        }
    }
}
verdict "spare reach" [expr {$uncovered == 0 && $samples > 0}] \
    "$uncovered of $samples points of the core farther than $spare_reach_target um from a whole group"

set spare_area 0.0
set other_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set area [expr {[to_um [$box getDX]] * [to_um [$box getDY]]}]
    if {[string match spare_grid_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {![string match spare_* [$inst getName]]} {
        set other_area [expr {$other_area + $area}]
    }
}
set share [expr {$other_area > 0 ? $spare_area / $other_area : 0}]
verdict "spare share" [expr {$share >= [lindex $spare_share_window 0] && $share <= [lindex $spare_share_window 1]}] \
    [format "grid spares %.1f%% of the cell area" [expr {100 * $share}]]

foreach unit $spare_cluster_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $cells {
        if {[regexp [dict get $spare_cluster_loops $unit] [$inst getName]]} {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        verdict "spares at $unit" 0 "no cell under $unit"
        continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set near 0
    set slow_vt 0
    foreach group $complete {
        if {![string match ${unit}_* [lindex $group 0]]} {
            continue
        }
        if {[farthest $group $x $y] <= $cluster_reach_target} {
            incr near
        }
        foreach inst [lindex $group 5] {
            if {![string match *_ASAP7_75t_$spare_vt_cluster [[$inst getMaster] getName]]} {
                incr slow_vt
            }
        }
    }
    verdict "spares at $unit" [expr {$near >= $num_streams + 2 && $slow_vt == 0}] \
        [format "%d low-Vt groups within %.0f um of (%.1f, %.1f), %d wanted; %d cells of another Vt" \
            $near $cluster_reach_target $x $y [expr {$num_streams + 2}] $slow_vt]
}

# Supply layers
set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
            }
        }
    }
}
verdict "supply layers" [expr {$supply_top == [level $limit_supply_layer]}] \
    "grid reaches routing level $supply_top, $limit_supply_layer is [level $limit_supply_layer]"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
    exit 1
}

# Spare cells on a regular grid over the core, with low-Vt clusters at the drain
# arbiter and the splitter for the metal-only changes

source [file dirname [info script]]/common.tcl
open_stage 4_place
set db [ord::get_db]
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}

proc spare_master {cell vt} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "no library cell ${cell}_ASAP7_75t_$vt"
    }
    return $master
}

set group_area 0.0
set group_width 0.0
foreach cell [concat $spare_group $spare_tie] {
    set master [spare_master $cell $spare_vt_grid]
    set group_area [expr {$group_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set group_width [expr {$group_width + [to_um [$master getWidth]]}]
}

# Grid
# The area share sets the count and the reach of one group bounds the pitch,
# since the farthest point of a grid cell lies half its diagonal from the centre.
set wanted [expr {int(ceil($spare_area_share * $cell_area / $group_area))}]
set columns [expr {max(1, int(ceil(sqrt($wanted * $core_width / $core_height))))}]
set grid_rows [expr {max(1, int(ceil(double($wanted) / $columns)))}]
while {hypot($core_width / $columns, $core_height / $grid_rows) / 2.0 > $spare_reach - $group_width} {
    incr columns
    set grid_rows [expr {max($grid_rows, int(ceil(double($columns) * $core_height / $core_width)))}]
}
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]

# A point that falls on a memory moves to the nearest free place, searched
# outwards along both axes.
proc is_free {x y} {
    if {$x < $::core_x0 || $x + $::group_width > $::core_x1 || $y < $::core_y0 || $y + $::row_height > $::core_y1} {
        return 0
    }
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x + $::group_width > [to_um [$box xMin]] - $::macro_halo_x && $x < [to_um [$box xMax]] + $::macro_halo_x \
                && $y + $::row_height > [to_um [$box yMin]] - $::macro_halo_y && $y < [to_um [$box yMax]] + $::macro_halo_y} {
            return 0
        }
    }
    return 1
}

proc free_point {x y} {
    for {set step 0.0} {$step < $::core_width} {set step [expr {$step + $::row_height}]} {
        foreach {dx dy} [list 0 0 $step 0 -$step 0 0 $step 0 -$step] {
            if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    error "no free place for a spare group near ($x, $y)"
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each group sits in one row: its gates, its two flops and its clock gate, with
# its own tie cell holding every input low. Flops take the clock and scan_en,
# and their scan inputs stay open for the chains.
proc add_group {name x y vt} {
    set block [ord::get_db_block]
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    set tie [odb::dbInst_create $block [spare_master $::spare_tie $vt] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [um $x] [um $y]
    $tie setPlacementStatus PLACED
    set x [expr {$x + [to_um [[$tie getMaster] getWidth]]}]
    set index 0
    set members [list $tie]
    foreach cell $::spare_group {
        set inst [odb::dbInst_create $block [spare_master $cell $vt] ${name}_[string tolower $cell]_$index]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                continue
            }
            switch $pin {
                CLK { set net [expr {[string match SDF* $cell] ? $::clock_net : $tie_net}] }
                SE { set net [expr {[string match SDF* $cell] ? $::scan_enable : $tie_net}] }
                default { set net $tie_net }
            }
            $iterm connect $net
        }
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [to_um [[$inst getMaster] getWidth]]}]
        lappend members $inst
        incr index
    }
    return $members
}

set grid_count 0
set touched {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x - $group_width / 2.0}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        foreach inst [add_group spare_grid_$grid_count {*}[free_point $x $y] $spare_vt_grid] {
            lappend touched $inst
        }
        incr grid_count
    }
}

# Clusters
# Groups stack two abreast and one row apart at the centre of the loop registers.
set cluster_count [expr {$num_streams + 2}]
foreach unit $spare_cluster_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp [dict get $spare_cluster_loops $unit] [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cell under $unit for its spare cluster"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    dict set cluster_centre $unit [list $centre_x $centre_y]
    puts [format "Spare cluster at %s: centre of %d cells at (%.1f, %.1f)" $unit $count $centre_x $centre_y]
    for {set group 0} {$group < $cluster_count} {incr group} {
        set x [expr {$centre_x + ($group % 2 == 0 ? -$group_width - 0.5 : 0.5)}]
        set y [expr {$centre_y + (($group / 2) - $cluster_count / 4.0) * 2 * $row_height}]
        foreach inst [add_group spare_${unit}_$group {*}[free_point $x $y] $spare_vt_cluster] {
            lappend touched $inst
        }
    }
}

# Rev B's hold bit
# The reserved bit's synchronizer has no load in Rev A, so the placer leaves it
# near the ring. It moves beside the splitter's cluster, where change (b) takes
# its output, and the stitch stage legalizes it.
lassign [dict get $cluster_centre u_split] centre_x centre_y
set moved 0
foreach inst [$block getInsts] {
    if {[regexp $hold_sync_pattern [$inst getName]]} {
        lassign [free_point [expr {$centre_x + 2 * $group_width}] [expr {$centre_y + $moved * $row_height}]] x y
        $inst setLocation [um $x] [um $y]
        incr moved
    }
}
if {$moved == 0} {
    error "no cell matches $hold_sync_pattern"
}
puts [format "Spares: %d cells of the hold synchronizer moved beside the splitter's cluster" $moved]
global_connect

# A dont_touch flop would stop the clock tree, so the flops stay free.
set kept 0
foreach inst $touched {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        set_dont_touch [$net getName]
    }
}

puts [format "Spares: %d grid groups on %d x %d at %.1f x %.1f um, %d cluster groups, %d cells (%d dont_touch)" \
    $grid_count $columns $grid_rows $pitch_x $pitch_y \
    [expr {$cluster_count * [llength $spare_cluster_units]}] [llength $touched] $kept]
puts [format "Spares: %.1f um2 of %.1f um2 of cells (%.1f%%)" \
    [expr {($grid_count + $cluster_count * [llength $spare_cluster_units]) * $group_area}] $cell_area \
    [expr {100.0 * ($grid_count + $cluster_count * [llength $spare_cluster_units]) * $group_area / $cell_area}]]

save_stage 5_spares

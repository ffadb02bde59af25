# Spare groups: whole groups, their reach over the core, their area and the
# low-Vt clusters

set report spare_coverage
source [file join [file dirname [info script]] read_layout.tcl]

# Limits
# A group's gates are wired to a change by metal alone, so every point of the
# core needs a whole group within reach, memories included because the wires
# may cross them.
set reach_max $spare_reach
set cluster_reach $spare_cluster_reach
set clusters_wanted [expr {$num_streams + 2}]
# About 2% of the cell area is planned, and anything past 4% costs the core
# more than the changes it could serve.
set share_min 0.01
set share_max 0.04
set sample_step 2.0

# Groups
# The placer names each member after its group, cell and position in the
# group (spare_grid_7_nor2x1_1, spare_u_drain_3_icgx1_7), and its tie cell
# <group>_tie. A member that repair resized or swapped to SLVT no longer
# counts, so its group is not whole. So does a member that an ECO has taken,
# seen by a data input off the group's tie net.
set spare_area 0.0
set cell_area 0.0
array set group_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || [is_tap $master]} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(spare_.+?_\d+)_(tie|[a-z0-9]+_\d+)$} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + $area}]
        set group_names($group) 1
    }
}

set complete {}
set broken {}
set taken 0
foreach group [lsort -dictionary [array names group_names]] {
    set vts {}
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set whole 1
    set index 0
    set tie_net NULL
    set tie [$block findInst ${group}_tie]
    if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set tie_net [$iterm getNet]
            }
        }
    }
    foreach cell $spare_group {
        set inst [$block findInst ${group}_[string tolower $cell]_$index]
        incr index
        if {$inst eq "NULL" || ![$inst isPlaced]
                || ![regexp "^${cell}_ASAP7_75t_(R|L)\$" [[$inst getMaster] getName] -> vt]} {
            set whole 0
            break
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}
                    && ([$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie_net)} {
                set whole 0
            }
        }
        if {!$whole} {
            incr taken
            break
        }
        lappend vts $vt
        set box [$inst getBBox]
        set x0 [expr {min($x0, [to_um [$box xMin]])}]
        set y0 [expr {min($y0, [to_um [$box yMin]])}]
        set x1 [expr {max($x1, [to_um [$box xMax]])}]
        set y1 [expr {max($y1, [to_um [$box yMax]])}]
    }
    if {!$whole} {
        lappend broken $group
        continue
    }
    set low [expr {[lsort -unique $vts] eq "L"}]
    lappend complete [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $low]
}

# Reach
# The core is sampled on a grid that takes in its edges, so the worst point
# is missed by at most half a sample diagonal (1.4 um).
set columns [expr {int(ceil($core_width / $sample_step))}]
set rows [expr {int(ceil($core_height / $sample_step))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
set centres {}
foreach entry $complete {
    lappend centres [lindex $entry 1] [lindex $entry 2]
}
set worst -1.0
set worst_point {}
if {[llength $centres]} {
    for {set row 0} {$row <= $rows} {incr row} {
        set y [expr {$core_y0 + $row * $step_y}]
        for {set column 0} {$column <= $columns} {incr column} {
            set x [expr {$core_x0 + $column * $step_x}]
            set nearest Inf
            foreach {cx cy} $centres {
                set d2 [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$d2 < $nearest} {
                    set nearest $d2
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
    }
    set worst [expr {sqrt($worst)}]
}

# Clusters
# A unit's centre is the mean of its cells' centres, found by instance name
# as the placer found them.
array set near {}
array set unit_centre {}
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
        continue
    }
    set ux [expr {$sum_x / $count}]
    set uy [expr {$sum_y / $count}]
    set unit_centre($unit) [list $ux $uy $count]
    set near($unit) 0
    foreach entry $complete {
        lassign $entry group cx cy low
        if {$low && hypot($cx - $ux, $cy - $uy) <= $cluster_reach} {
            incr near($unit)
        }
    }
}

set low_count 0
foreach entry $complete {
    incr low_count [lindex $entry 3]
}
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]

puts "Spare coverage: $layout"
puts [format "%-40s %s" "complete groups" "[llength $complete] ([llength $broken] broken, $low_count low-Vt, of them $taken by an ECO)"]
if {[llength $worst_point]} {
    puts [format "%-40s %.1f um at (%.1f, %.1f), at most %.0f um" "farthest core point from a group" \
        $worst {*}$worst_point $reach_max]
}
puts [format "%-40s %.1f of %.1f um2, %.2f%% (%.0f%% to %.0f%%)" "spare area of standard-cell area" \
    $spare_area $cell_area [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
foreach unit $spare_cluster_units {
    if {[info exists unit_centre($unit)]} {
        lassign $unit_centre($unit) ux uy count
        puts [format "%-40s %d within %.0f um of (%.1f, %.1f), at least %d" "low-Vt groups at $unit ($count cells)" \
            $near($unit) $cluster_reach $ux $uy $clusters_wanted]
    }
}
if {[llength $broken]} {
    puts "broken groups: [lrange $broken 0 9][expr {[llength $broken] > 10 ? " ..." : ""}]"
}

if {![llength $complete]} {
    fail "no complete spare group"
} elseif {$worst > $reach_max} {
    fail [format "reach %.1f um at (%.1f, %.1f) over %.0f um" $worst {*}$worst_point $reach_max]
}
if {$cell_area <= 0} {
    fail "no standard cells"
} elseif {$share < $share_min || $share > $share_max} {
    fail [format "spare share %.2f%% outside %.0f%% to %.0f%%" [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
}
# The clusters are Rev A's preparation for its ECO, which Rev B has used.
set clusters_judged [expr {![info exists ::env(SPARE_CLUSTERS)] || $::env(SPARE_CLUSTERS) ne "0"}]
if {!$clusters_judged} {
    puts "clusters not judged (SPARE_CLUSTERS=0)"
}
foreach unit [expr {$clusters_judged ? $spare_cluster_units : {}}] {
    if {![info exists unit_centre($unit)]} {
        fail "cluster $unit: no cell under $unit"
    } elseif {$near($unit) < $clusters_wanted} {
        fail "cluster $unit: $near($unit) low-Vt groups within $cluster_reach um, $clusters_wanted wanted"
    }
}

finish

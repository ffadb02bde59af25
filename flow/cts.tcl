# Clock trees on clk and ring_clk, then setup and hold repair at both corners

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# Libraries and database
# Hold is repaired at the fast corner, so the corners are named before any
# library is read. The memories have only their typical view at both.
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $pnr_dir/7_place_repair.odb
read_constraints

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Memory clock pins off the tree
# The builder gives the memories a macro tree of their own that arrives well
# before the registers. Their clock pins are taken off clk here and hung on the
# nearest register leaf once the tree stands, and each remembers the plain
# flops nearest to it on clk to find that leaf.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
}
if {[llength $macro_pins] != 16} {
    error "found [llength $macro_pins] memory clock pins, expected 16"
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set macro_neighbours {}
foreach entry $macro_pins {
    lassign $entry iterm net_name
    lassign [pin_location $iterm] macro_x macro_y
    set flops {}
    foreach sink [[$block findNet $net_name] getITerms] {
        set master [[$sink getInst] getMaster]
        if {[[$sink getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [pin_location $sink] x y
        lappend flops [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $sink]
    }
    if {![llength $flops]} {
        error "no flop shares $net_name with [[$iterm getInst] getName]"
    }
    set nearest [lrange [lsort -integer -index 0 $flops] 0 [expr {$macro_leaf_candidates - 1}]]
    lappend macro_neighbours [list $iterm $net_name $nearest]
    $iterm disconnect
}
puts "Clock tree: [llength $macro_pins] memory clock pins taken off the tree"

# Tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set cells_tree [llength [$block getInsts]]

# Memory clock pins onto register leaves
# A memory clock pin loads as much as a leaf of flops, so each memory gets a
# leaf buffer of its own, the same cell as its neighbour's and fed from the
# same net, rather than sharing that leaf.
set macro_index 0
foreach entry $macro_neighbours {
    lassign $entry iterm net_name nearest
    set leaf ""
    foreach candidate $nearest {
        set net [[lindex $candidate 1] getNet]
        if {$net ne "" && [$net getName] ne $net_name} {
            set leaf $net
            break
        }
    }
    if {$leaf eq ""} {
        error "no leaf of $net_name near [[$iterm getInst] getName]"
    }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    $iterm connect $parent
    set macro_name [[$iterm getInst] getName]
    lassign [pin_location $iterm] x y
    set box [[$iterm getInst] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {$x - [um $macro_buffer_offset]}]
    } else {
        set x [expr {$x + [um $macro_buffer_offset]}]
    }
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $macro_name/$macro_clock_pin] \
        -location [list [to_um $x] [to_um $y]] \
        -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
    puts "Clock tree: $macro_name under [$parent getName], beside [$leaf_buffer getName]\
        ([[$leaf_buffer getMaster] getName])"
    incr macro_index
}
detailed_placement

# Constraints with the tree
# The port budgets count from the mean arrival at the registers once the tree
# is built, and reading the SDC again makes the clocks ideal, so they are
# propagated again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clock tree built"
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_setup_and_hold $cts_setup_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
puts "Clock tree timing"
puts "Cells: $cells_before before, [expr {$cells_tree - $cells_before}] in the tree,\
    [expr {[llength [$block getInsts]] - $cells_tree}] from repair"
report_worst_by_corner
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area
puts "End of clock tree timing"
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1

save_stage 8_cts

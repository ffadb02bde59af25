# Floorplan on the frozen outline, with the memories placed by the data flow and pins by edge

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no library cell $name"
    }
    return $master
}

# Area budget
# Plain flops become scan flops after the floorplan, so their growth is counted now.
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set scan_master [find_master SDFH${size}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
        incr flop_count
    }
}
set scan_cell_area [expr {$cell_area + $scan_growth}]

set group_area 0.0
foreach cell [concat $spare_group $spare_tie] {
    set group_area [expr {$group_area + [master_area [find_master ${cell}_ASAP7_75t_$spare_vt_grid]]}]
}
set grid_groups [expr {int(ceil($spare_area_share * $scan_cell_area / $group_area))}]
set cluster_groups [expr {[llength $spare_cluster_units] * ($num_streams + 2)}]
set spare_area [expr {($grid_groups + $cluster_groups) * $group_area}]

# Taps depend on the core they tap, so the size is solved twice.
set tap_area [master_area [find_master $tap_cell]]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set grown_area [expr {($scan_cell_area + $spare_area) * (1.0 + $layout_growth)}]
    set used_area [expr {$grown_area + $tap_estimate + $macro_area}]
    set core_area [expr {$used_area / $target_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set rows [expr {int(ceil($core_height / $row_height / 2.0)) * 2}]
    set taps_per_row [expr {ceil($core_width / $tap_distance) + 3}]
    set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set derived_width [expr {$sites * $site_width}]
set derived_height [expr {$rows * $row_height}]

# frozen outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_tap_estimate [expr {$core_rows * (ceil($core_width / $tap_distance) + 3) * $tap_area}]
set core_used_area [expr {$grown_area + $core_tap_estimate + $macro_area}]

puts "Floorplan derivation"
puts [format "  netlist: %d cells, %.1f um2, with %d plain flops" $cell_count $cell_area $flop_count]
puts [format "  scan flops add %.1f um2: cells %.1f um2" $scan_growth $scan_cell_area]
puts [format "  spares: %d grid groups (%.0f%% of cells) + %d cluster groups, %.2f um2 each: %.1f um2" \
    $grid_groups [expr {100 * $spare_area_share}] $cluster_groups $group_area $spare_area]
puts [format "  tree, hold and repair add %.0f%%: cells and spares %.1f um2" \
    [expr {100 * $layout_growth}] $grown_area]
puts [format "  taps: about %.0f a row over %d rows: %.1f um2" $taps_per_row $rows $tap_estimate]
puts [format "  macros: %.1f um2" $macro_area]
puts [format "  total %.1f um2 at %.0f%% utilization: core %.1f um2" \
    $used_area [expr {100 * $target_utilization}] $core_area]
puts [format "  derived core %.3f x %.3f um (%d sites, %d rows)" $derived_width $derived_height $sites $rows]
puts [format "  frozen core %.3f x %.3f um (%d sites, %d rows, aspect %.2f), die %.3f x %.3f um, %.1f um2" \
    $core_width $core_height $core_sites $core_rows [expr {$core_width / $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  estimated utilization of the frozen core %.1f%%" \
    [expr {100 * $core_used_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# Macros
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Macros sit on the row grid in y only, since backs that abut cannot both be on
# sites. Their y also puts every pin on an M4 track, or the router finds no
# access to them.
proc put_macro {inst x y orient} {
    set x [snap $x 0 0.001]
    set y [snap $y $::core_y0 $::macro_y_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set rob_master [find_master fakeram_256x128]
set rob_width [to_um [$rob_master getWidth]]
set rob_height [to_um [$rob_master getHeight]]
set table_master [find_master fakeram_256x64]
set table_width [to_um [$table_master getWidth]]
set table_height [to_um [$table_master getHeight]]
set stage_master [find_master fakeram7_64x256]
set stage_width [to_um [$stage_master getWidth]]
set stage_height [to_um [$stage_master getHeight]]

# Every memory has its pins on its west edge in R0. A pair faces its pins into a
# channel with its west memory mirrored, and neighbouring pairs abut back to back.
# The write staging pair turns its pins outwards instead, into a channel each.
set lane_width [expr {2 * $rob_width + $lane_channel}]
set rob_y [snap [expr {$core_y0 + $south_band}] $core_y0 $macro_y_step]
set lane_x0 [list $core_x0 [expr {$core_x0 + $lane_width}] \
    [expr {$core_x1 - 2 * $lane_width}] [expr {$core_x1 - $lane_width}]]
for {set lane 0} {$lane < 4} {incr lane} {
    set x [lindex $lane_x0 $lane]
    put_macro [find_macro fakeram_256x128 "u_rob\\M.*u_ram_b0_l$lane\\M"] $x $rob_y MY
    put_macro [find_macro fakeram_256x128 "u_rob\\M.*u_ram_b1_l$lane\\M"] \
        [expr {$x + $rob_width + $lane_channel}] $rob_y R0
}

set centre_x0 [expr {$core_x0 + 2 * $lane_width}]
set centre_x1 [expr {$core_x1 - 2 * $lane_width}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set stage_channel [expr {($centre_x1 - $centre_x0) / 2.0 - $stage_width}]
if {$stage_channel < $lane_channel} {
    error [format "write staging channels of %.1f um are narrower than %.1f um" $stage_channel $lane_channel]
}
put_macro [find_macro fakeram7_64x256 {u_stage_ram_lo\M}] [expr {$middle_x - $stage_width}] $rob_y R0
put_macro [find_macro fakeram7_64x256 {u_stage_ram_hi\M}] $middle_x $rob_y MY

set desc_y [snap [expr {$core_y1 - $rob_height}] $core_y0 $macro_y_step]
if {$desc_y > $core_y1 - $rob_height} {
    set desc_y [expr {$desc_y - $macro_y_step}]
}
set west_gap [expr {$desc_y - $rob_y - $rob_height}]
if {$west_gap < $south_band} {
    error [format "%.1f um between the reorder buffer and the descriptor memories is too little" $west_gap]
}
put_macro [find_macro fakeram_256x128 {u_desc_ram_lo\M}] $core_x0 $desc_y MY
put_macro [find_macro fakeram_256x128 {u_desc_ram_hi\M}] \
    [expr {$core_x0 + $rob_width + $desc_channel}] $desc_y R0

set table_y [snap [expr {$core_y1 - $table_height}] $core_y0 $macro_y_step]
if {$table_y > $core_y1 - $table_height} {
    set table_y [expr {$table_y - $macro_y_step}]
}
set pair_width [expr {2 * $table_width + $north_channel}]
set chunk_x [expr {$core_x0 + $core_width / 3.0 - $pair_width / 2.0}]
set fault_x [expr {$core_x0 + 2.0 * $core_width / 3.0 - $pair_width / 2.0}]
if {$chunk_x < $core_x0 + 2 * $rob_width + $desc_channel + $lane_channel} {
    error "the chunk table runs into the descriptor memories"
}
put_macro [find_macro fakeram_256x64 {u_req_ram\M}] $chunk_x $table_y MY
put_macro [find_macro fakeram_256x64 {u_wr_ram\M}] [expr {$chunk_x + $table_width + $north_channel}] $table_y R0
put_macro [find_macro fakeram_256x64 {u_fault_ram_lo\M}] $fault_x $table_y MY
put_macro [find_macro fakeram_256x64 {u_fault_ram_hi\M}] \
    [expr {$fault_x + $table_width + $north_channel}] $table_y R0

# Pin edges
# A soft blockage along each memory's pin edge keeps that strip for the pin
# escapes. Repair buffers may still go there, but the placer spreads no logic in.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [to_um [$box yMin]]
    set y1 [to_um [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set x0 [to_um [$box xMax]]
        set x1 [expr {$x0 + $pin_keepout}]
    } else {
        set x1 [to_um [$box xMin]]
        set x0 [expr {$x1 - $pin_keepout}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Every pin moved onto a track would be reported otherwise.
suppress_message PPL 70

proc place_port_row {ports edge start end layer} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($end - $start) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# South: each reorder-buffer lane's read data under its lane, write data and
# strobes byte by byte under the write staging, AR at its west end, AW and B east.
for {set lane 0} {$lane < 4} {incr lane} {
    set x [lindex $lane_x0 $lane]
    place_port_row [bits axi_rdata [expr {128 * $lane}] [expr {128 * $lane + 127}]] south \
        $x [expr {$x + $lane_width}] $pin_layer_north_south
}
set write_lanes {}
for {set byte 0} {$byte < 64} {incr byte} {
    lappend write_lanes {*}[bits axi_wdata [expr {8 * $byte}] [expr {8 * $byte + 7}]] "axi_wstrb\[$byte\]"
}
set read_side [ports_matching {axi_ar* axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast}]
set write_side [ports_matching {axi_aw* axi_wvalid axi_wready axi_wlast axi_b*}]
set centre_count [expr {[llength $read_side] + [llength $write_lanes] + [llength $write_side]}]
set pitch [expr {($centre_x1 - $centre_x0) / $centre_count}]
set x1 [expr {$centre_x0 + [llength $read_side] * $pitch}]
set x2 [expr {$x1 + [llength $write_lanes] * $pitch}]
place_port_row $read_side south $centre_x0 $x1 $pin_layer_north_south
place_port_row $write_lanes south $x1 $x2 $pin_layer_north_south
place_port_row $write_side south $x2 $centre_x1 $pin_layer_north_south

# North: requests and responses over the chunk table, records and replays over
# the fault buffer, the clock in the middle.
place_port_row [ports_matching {mmu_req_* mmu_rsp_*}] north \
    [expr {$chunk_x - $pair_width / 2.0}] [expr {$middle_x - 2.0}] $pin_layer_north_south
place_port_row {clk} north [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}] $pin_layer_north_south
place_port_row [ports_matching {mmu_flt_* mmu_rpl_*}] north \
    [expr {$middle_x + 2.0}] [expr {$fault_x + 1.5 * $pair_width}] $pin_layer_north_south

# West: descriptors beside their memories, the ring and the resets below them.
place_port_row [ports_matching {desc_*}] west $desc_y [expr {$core_y1 - $pin_corner_keepout}] $pin_layer_east_west
set ring_y1 [expr {$desc_y - 2.0}]
set ring_y0 [expr {$ring_y1 - 0.6 * $west_gap}]
place_port_row [concat {rst_n ring_rst_n ring_clk} [ports_matching {ring_in_*}]] west \
    $ring_y0 $ring_y1 $pin_layer_east_west

# East: the ring's outgoing stage level with its input, test ports below.
place_port_row [ports_matching {ring_out_*}] east $ring_y0 $ring_y1 $pin_layer_east_west
place_port_row [concat {scan_en test_mode} [ports_matching {scan_in* scan_out*}]] east \
    [expr {$rob_y + $rob_height + 2.0}] [expr {$ring_y0 - 2.0}] $pin_layer_east_west

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: [lrange $unplaced 0 9]"
}

report_design_area
save_stage 1_floorplan

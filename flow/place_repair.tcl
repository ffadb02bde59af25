# Placement repair at the slow corner, design rules before setup

source [file dirname [info script]]/common.tcl
open_stage 6_scan_stitch
read_constraints

estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max
report_tns

# Port buffers
# Each switching port gets a buffer of its own at the pin, so the port sees one
# known input capacitance and drive. Half the ports met a flop or a gate
# directly before, which sign-off's electrical check fails.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Port buffers are kept from here on. A port that a placement buffer already
# served gets no new one, and setup repair once removed that buffer and left
# axi_wready on a gate.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [$inst getName]
            incr port_buffers
        }
    }
}
puts "Port buffers kept: $port_buffers"

# Design rules first, which builds the buffer trees of scan_en and the long port nets.
repair_design -max_utilization $repair_max_utilization
detailed_placement

estimate_parasitics -placement
run_hook repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
puts "Placed timing"
report_worst_slack -max
report_tns
# Hold under ideal clocks only, since the tree and its hold repair come later.
report_worst_slack -min
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "Cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# Worst endpoints on clk, one line each, for the RTL designers
puts "Worst clk endpoints: slack ps, cells on the path, start, end"
foreach path_end [find_timing_paths -path_delay max -path_group clk -group_path_count $worst_count \
        -endpoint_path_count 1 -sort_by_slack] {
    set levels [expr {([llength [[$path_end path] pins]] - 2) / 2}]
    puts [format "  %7.1f %3d  %s -> %s" [expr {[$path_end slack] * 1e12}] $levels \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
puts "End of placed timing"

save_stage 7_place_repair
write_verilog $pnr_dir/7_place_repair.v

# Routability probe
# The routes are only measured, and the checkpoint above holds none.
set_global_routing_layer_adjustment $signal_layers $route_reserve
global_route -allow_congestion -congestion_report_file $pnr_dir/7_place_repair.congestion.rpt

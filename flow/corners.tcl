# Both corners for the stages after the clock tree

proc read_both_corners {stage} {
    define_corners slow fast
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_db $::pnr_dir/$stage.odb
    read_constraints
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Setup at the slow corner, then hold at the fast one, which may take the hold
# cells
proc repair_setup_and_hold {setup_margin} {
    run_hook repair
    repair_timing -setup -setup_margin $setup_margin -max_utilization $::repair_max_utilization
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $::hold_margin -max_utilization $::repair_max_utilization
    set_dont_use $::dont_use_cells
}

proc report_worst_by_corner {} {
    puts "Worst slack ps: corner, setup, hold"
    foreach corner {slow fast} {
        set line [format "  %-5s" $corner]
        foreach delay {max min} {
            set worst ""
            foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                if {$worst eq "" || [$path_end slack] < $worst} {
                    set worst [$path_end slack]
                }
            }
            append line [format " %8.1f" [expr {$worst * 1e12}]]
        }
        puts $line
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

proc report_corners {title} {
    puts $title
    report_worst_by_corner
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    puts "Cells: [llength [[ord::get_db_block] getInsts]]"
    puts "End of [string tolower [string index $title 0]][string range $title 1 end]"
}

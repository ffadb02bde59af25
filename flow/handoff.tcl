# Hand-off views and timing of one routed level at one corner and mode

source [file dirname [info script]]/common.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir $out_dir/timing

# One corner a session, or the fast view takes the slow clock-to-output.
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Timing report
set report $out_dir/timing/${mode}_$corner.rpt
set stream [open $report w]
puts $stream "Hand-off timing of $level, mode $mode, corner $corner"
puts $stream "Layout $::env(HANDOFF_ODB), parasitics $::env(HANDOFF_SPEF), constraints $::env(HANDOFF_SDC)"
puts $stream "Clocks propagated, slacks and delays in ps"
close $stream

proc note {lines} {
    set stream [open $::report a]
    puts $stream $lines
    close $stream
}

proc worst_slack {delay args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_text {slack} {
    return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

set worst_setup [worst_slack max]
set worst_hold [worst_slack min]
note "\nWorst slack: setup [slack_text $worst_setup], hold [slack_text $worst_hold]"
note "\nWorst setup path of each path group"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
note "\nWorst hold path of each path group"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report

# Ports by interface
# scan_en and test_mode are held by case analysis in both modes, so the scan
# interface is timed on its chain ports alone.
set interfaces {
    axi_               {axi_*}
    desc_              {desc_*}
    mmu_               {mmu_*}
    ring_in_/ring_out_ {ring_in_* ring_out_*}
    scan               {scan_in* scan_out*}
}
note "\nPort timing by interface: worst slack, none where no constrained path"
note [format "%-20s %7s %8s %9s %9s %10s %10s" interface inputs outputs "in setup" "in hold" "out setup" "out hold"]
foreach {name patterns} $interfaces {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {![llength $inputs] && ![llength $outputs]} {
        puts "FAIL no ports match $name ($patterns)"
        exit 1
    }
    set row [format "%-20s %7d %8d" $name [llength $inputs] [llength $outputs]]
    foreach {ports direction} [list $inputs -from $outputs -to] {
        foreach delay {max min} {
            set slack ""
            if {[llength $ports]} {
                set slack [worst_slack $delay $direction $ports]
            }
            append row [format " %9s" [slack_text $slack]]
        }
    }
    note $row
}

# Clock insertion and skew
# Sinks are the register and memory clock pins, clock gates left out, each
# at its late arrival with the derates, as the clock tree is judged.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
        set pin [get_pins [$inst getName]/$macro_clock_pin]
        lappend sinks $pin
        set memory_pin([get_full_name $pin]) 1
    }
}
foreach pin [all_registers -clock_pins] {
    if {![info exists memory_pin([get_full_name $pin])]
            && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
        lappend sinks $pin
    }
}
set no_arrival 0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        incr no_arrival
        continue
    }
    foreach clock [get_property $pin clocks] {
        lappend arrivals([get_name $clock]) $arrival
    }
}
note "\nClock insertion and skew over register and memory clock pins (late arrivals)"
note "[llength $sinks] clock pins, $no_arrival of them without an arrival"
note [format "%-10s %7s %8s %8s %8s %8s" clock sinks "min" "mean" "max" "skew"]
foreach clock {clk ring_clk} {
    if {![info exists arrivals($clock)]} {
        puts "FAIL $clock reaches no register or memory clock pin"
        exit 1
    }
    set sorted [lsort -real $arrivals($clock)]
    set sum 0.0
    foreach arrival $sorted {
        set sum [expr {$sum + $arrival}]
    }
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    note [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock [llength $sorted] $earliest \
        [expr {$sum / [llength $sorted]}] $latest [expr {$latest - $earliest}]]
    set insertion($clock) [format "%.1f/%.1f" $latest [expr {$latest - $earliest}]]
}
note "\nClock latency as the timer gives it, early against late arrivals"
report_clock_latency -digits 1 >> $report
note "\nEnd of hand-off timing"
puts [format "Hand-off: %-5s %-7s setup %7s, hold %7s, clk %s, ring_clk %s ps insertion/skew, %s" $mode $corner \
    [slack_text $worst_setup] [slack_text $worst_hold] $insertion(clk) $insertion(ring_clk) $report]

# The SDC of each mode and the LEF come from slow sessions; a test mode gives
# its SDC alone.
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
}
if {$mode ne "func"} {
    puts "Hand-off: $mode $corner done"
    exit
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# The constraints' port driver (BUFx4) stays read: models written with and
# without it were byte-identical on this block.
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "Hand-off: $mode $corner done, Liberty in $out_dir"

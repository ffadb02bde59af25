# Clock insertion and skew at the slow corner, over every register and memory clock pin

source [file join [file dirname [info script]] .. flow common.tcl]

set max_insertion $clock_max_insertion_ps
set max_skew $clock_max_skew_ps
if {[info exists ::env(CLOCK_MAX_INSERTION_PS)] && $::env(CLOCK_MAX_INSERTION_PS) ne ""} {
    set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
}
if {[info exists ::env(CLOCK_MAX_SKEW_PS)] && $::env(CLOCK_MAX_SKEW_PS) ne ""} {
    set max_skew $::env(CLOCK_MAX_SKEW_PS)
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    puts "clock_report: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# Layout and constraints
# The layout is a database or a DEF. Reading the SDC with the tree built gives
# the port budgets their reference pins, and the clocks are then propagated.
set layout $::env(CLOCK_LAYOUT)
if {![file readable $layout]} {
    fail "cannot read $layout"
    finish
}
if {[catch {
    read_libraries
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_def $layout
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) eq "1"} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        set ::parasitics extracted
    } else {
        estimate_parasitics -placement
        set ::parasitics "placement estimate"
    }
} message]} {
    fail "cannot read the layout or its constraints: $message"
    finish
}

puts "Clock report: $layout ($parasitics), insertion at most $max_insertion ps, skew at most $max_skew ps"

# Sinks by clock
# The memories count among the registers too, so they are taken first and
# once. Clock gates are left out, since they sit inside the tree and not at
# its ends.
set sinks {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
        set pin [get_pins [$inst getName]/$macro_clock_pin]
        lappend sinks $pin memory
        set memory_pin([get_full_name $pin]) 1
        incr macro_count
    }
}
if {$macro_count != 16} {
    fail "found $macro_count memory clock pins, expected 16"
}
foreach pin [all_registers -clock_pins] {
    if {![info exists memory_pin([get_full_name $pin])]
            && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
        lappend sinks $pin register
    }
}

set unclocked 0
foreach {pin kind} $sinks {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        if {$unclocked <= 5} {
            puts "  no clock at [get_full_name $pin]"
        }
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
        continue
    }
    foreach clock $clocks {
        lappend arrivals([get_name $clock]) [list $arrival $kind [get_full_name $pin]]
    }
}
if {$unclocked} {
    fail "$unclocked clock pins of registers or memories reached by no clock"
}

# Insertion and skew
# Arrivals are the late rising edge with the derates, so they are the latest
# that the slow corner gives.
puts [format "%-10s %7s %7s %8s %8s %8s %8s  %s" clock sinks memory "min ps" "mean ps" "max ps" "skew ps" latest]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
    if {![info exists arrivals($clock)] || ![llength $arrivals($clock)]} {
        fail "$clock reaches no register or memory clock pin"
        continue
    }
    set sorted [lsort -real -index 0 $arrivals($clock)]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set sum 0.0
    set memory_arrivals {}
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
        if {[lindex $entry 1] eq "memory"} {
            lappend memory_arrivals [lindex $entry 0]
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts [format "%-10s %7d %7d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $sorted] [llength $memory_arrivals] \
        [lindex $earliest 0] [expr {$sum / [llength $sorted]}] $insertion $skew [lindex $latest 2]]
    puts "           earliest [lindex $earliest 2]"
    if {[llength $memory_arrivals]} {
        puts [format "           memories %.1f to %.1f ps" [lindex $memory_arrivals 0] [lindex $memory_arrivals end]]
    }
    if {$insertion > $max_insertion} {
        fail [format "%s insertion %.1f ps over %s ps" $clock $insertion $max_insertion]
    }
    if {$skew > $max_skew} {
        fail [format "%s skew %.1f ps over %s ps" $clock $skew $max_skew]
    }
}

finish

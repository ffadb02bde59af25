# CI checks of the stitched placement, which write the placed DEF and netlist
# only when every check passes

source [file dirname [info script]]/common.tcl
open_stage 6_scan_stitch
set block [ord::get_db_block]
set failures {}

proc warnings_in {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR)|^(Warning|Error):} $line]} {
            lappend found $line
        }
    }
    return $found
}

# Constraints as read
# A name that matches nothing is only a warning to the SDC reader, so any warning fails here.
with_output_to_variable sdc_log { read_sdc $::env(FLOW_SDC) }
puts $sdc_log
foreach line [warnings_in $sdc_log] {
    lappend failures "constraints: $line"
}
source $platform_dir/setRC.tcl

# Unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_log {
    check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_log
foreach line [warnings_in $setup_log] {
    lappend failures "check_setup: $line"
}

# Inputs without an input delay
# The asynchronous reset inputs carry a set_max_delay bound instead of a
# clocked budget, so they alone may lack one.
set bounded_inputs {rst_n ring_rst_n}
with_output_to_variable input_log { check_setup -verbose -no_input_delay }
puts $input_log
set listing 0
foreach line [split $input_log \n] {
    if {[regexp {input ports missing set_input_delay} $line]} {
        set listing 1
        continue
    }
    set port [string trim $line]
    if {$listing && $port ne ""} {
        if {$port ni $bounded_inputs} {
            lappend failures "input $port has no input delay"
        }
    } elseif {[regexp {^\[(WARNING|ERROR)|^(Warning|Error):} $line]} {
        lappend failures "check_setup: $line"
    }
}

# Legal rows
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Macros inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 16} {
    lappend failures "[llength $macros] macros, not 16"
}

# Supply shapes and pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}

puts "Placement checks"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] placement checks failed"
}
puts "PASS constraints read, check_setup, check_placement, 16 macros legal, VDD and VSS connected"

write_def $pnr_dir/$design.placed.def
write_verilog $pnr_dir/$design.placed.v

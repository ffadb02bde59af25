# Hold at the fast corner on the endpoints that Rev B's changed nets reach

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    puts "revb_hold: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# Layout, extracted wires and functional constraints at FF
set layout $::env(HOLD_LAYOUT)
set spef $::env(HOLD_SPEF)
set out $::env(HOLD_OUT)
if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $fast_libs {
        read_liberty $lib
    }
    read_db $layout
    set ::clock_tree_built 1
    read_sdc $::env(HOLD_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
} message]} {
    fail "cannot read $layout, $spef or the constraints: $message"
    finish
}
set block [ord::get_db_block]
puts "Rev B hold: $layout with $spef, FF, [file tail $::env(HOLD_SDC)]"

# Changed nets
# A net counts when an edit names it or when it holds a pin that an edit
# connects, so Rev A's run finds the nets that lost loads too. Tie nets of
# the spare groups carry no timing.
set nets {}
foreach edits $::env(HOLD_EDITS) {
    set channel [open $edits]
    foreach line [split [read $channel] "\n"] {
        regsub {\s*;#.*$} $line "" line
        if {[lindex $line 0] ne "connect_pin"} {
            continue
        }
        lassign $line command inst_name pin net_name
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
            set net [[$inst findITerm $pin] getNet]
            dict set nets [$net getName] $net
        }
    }
    close $channel
}
set load_pins {}
dict for {name net} $nets {
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        dict unset nets $name
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[dict size $nets] == 0} {
    fail "no changed net found in $layout"
    finish
}

# Endpoints, with those that the other revision's run found
# The walk also ends on outputs that lost every load, which are no endpoints.
set endpoints {}
set dangling 0
foreach pin [get_fanout -from $load_pins -endpoints_only] {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] eq "" && [get_property $pin direction] ne "input"} {
        incr dangling
        continue
    }
    dict set endpoints $name $pin
}
set own [dict size $endpoints]
if {[info exists ::env(HOLD_ENDPOINTS_IN)] && $::env(HOLD_ENDPOINTS_IN) ne ""} {
    set channel [open $::env(HOLD_ENDPOINTS_IN)]
    foreach line [split [read $channel] "\n"] {
        set name [lindex [split $line "\t"] 0]
        if {$name eq "" || $name eq "endpoint" || [dict exists $endpoints $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            fail "endpoint $name of the other revision is not in $layout"
            continue
        }
        dict set endpoints $name $pin
    }
    close $channel
}
puts "[dict size $nets] changed nets, $own endpoints reached here, [dict size $endpoints] with the other revision's, $dangling open outputs left out"

set channel [open $out w]
puts $channel "endpoint\thold_slack_ps"
set untimed 0
dict for {name pin} $endpoints {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        puts $channel "$name\tuntimed"
        incr untimed
        continue
    }
    puts $channel [format "%s\t%.1f" $name $slack]
}
close $channel
puts "Wrote $out, $untimed endpoints untimed"
finish

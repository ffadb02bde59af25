# Rev B dry run: both metal-only changes built from Rev A's spare cells

source [file dirname [info script]]/common.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail_now {message} {
    puts "FAIL $message"
    puts "revb_dry_run: failed"
    exit 1
}

# Inputs
set layout [env_or REVB_LAYOUT ""]
set out_dir [env_or REVB_DIR build/revb]
set max_gates [env_or REVB_MAX_GATES 30]
set reach [env_or REVB_REACH $spare_reach]
set sdc [env_or REVB_SDC constraints/func.sdc]
set edits_dir [env_or REVB_EDITS_DIR ""]
if {$layout eq "" || ![file exists $layout]} {
    fail_now "no layout at '$layout' (REVB_LAYOUT)"
}
set base [file rootname [file tail $layout]]
set out_db [file normalize $out_dir/${base}_revb.odb]
# The input layout belongs to the layout flow, so the edit never goes back
# into its folders.
if {[regexp {/build/pnr[^/]*/} $out_db/] || $out_db eq [file normalize $layout]} {
    fail_now "output $out_db would overwrite a layout of the flow"
}
file mkdir $out_dir

# The open timer's cells have no is_sequential property, so a cell with a
# clock pin stands for a register there.
proc is_register {master cell} {
    if {![catch {get_property $cell is_sequential} sequential]} {
        return $sequential
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set master_kinds {}
proc master_kind {master} {
    set name [$master getName]
    if {![dict exists $::master_kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set kind other
        if {$cell ne ""} {
            if {[get_property $cell is_inverter]} {
                set kind inverter
            } elseif {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[is_register $master $cell]} {
                set kind register
            }
        }
        dict set ::master_kinds $name $kind
    }
    return [dict get $::master_kinds $name]
}

# Layout and constraints
read_libraries
if {[file extension $layout] eq ".def"} {
    read_def $layout
} elseif {[catch {read_db $layout} message]} {
    # The open tool cannot read the router's own database, only its DEF.
    set def [file rootname $layout].def
    puts "Cannot read $layout ($message), reading $def"
    if {![file exists $def]} {
        fail_now "no DEF beside $layout"
    }
    read_def $def
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

read_sdc $sdc
# Behind a clock tree the clocks are timed as built.
set clock_tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[lsearch {buffer inverter} [master_kind [[$iterm getInst] getMaster]]] >= 0} {
        set clock_tree 1
    }
}
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics
# A database with routes or guides is timed from an incremental global route of
# the changed nets, a placed one from the placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
set parasitics [expr {$routed ? "global routing" : "placement"}]
proc estimate {} {
    if {$::routed} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
if {$routed} {
    global_route -start_incremental
}
estimate
puts "Rev B dry run on $layout, [llength [$block getInsts]] instances, parasitics from $parasitics"

# Helpers on the database
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Polarities of a register's value
# A flop of the kit gives only QN, so synthesis inverts where it needs the true
# value. Every net reached through inverters and buffers carries the register's
# value, and each is listed with its polarity (1 for the complement).
proc register_nets {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set polarity [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 : 0}]
        lappend found [list [$iterm getNet] $polarity]
    }
    set nets {}
    while {[llength $found] > 0} {
        set found [lassign $found entry]
        lassign $entry net polarity
        lappend nets $net $polarity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set kind [master_kind [[$iterm getInst] getMaster]]
            if {$kind ne "inverter" && $kind ne "buffer"} {
                continue
            }
            set output [lindex [lmap term [[$iterm getInst] getITerms] \
                {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}}] 0]
            if {$output ne ""} {
                lappend found [list $output [expr {$kind eq "inverter" ? !$polarity : $polarity}]]
            }
        }
    }
    return $nets
}

# Registers by their RTL names
# The flat names join the hierarchy with a dot or a slash, and synthesis may
# add a suffix of its own after the register's name and index.
proc hierarchy_forms {patterns} {
    set forms {}
    foreach pattern $patterns {
        lappend forms $pattern [string map {. /} $pattern]
    }
    return [lsort -unique $forms]
}
proc loop_registers {unit name} {
    set registers {}
    foreach prefix [hierarchy_forms [list $unit.$name]] {
        foreach cell [get_cells -quiet $prefix*] {
            set rest [string range [get_full_name $cell] [string length $prefix] end]
            if {[regexp {^\[(\d+)\]} $rest -> index]} {
                dict set registers $index $cell
            } elseif {![regexp {^[A-Za-z0-9_\[]} $rest]} {
                dict set registers 0 $cell
            }
        }
    }
    return $registers
}
proc name_set {patterns} {
    set names {}
    if {[llength $patterns] > 0} {
        foreach cell [get_cells -quiet [hierarchy_forms $patterns]] {
            dict set names [get_full_name $cell] 1
        }
    }
    return $names
}

proc missing_from {wanted have} {
    return [lmap kind $wanted {expr {[lsearch -exact $have $kind] < 0 ? $kind : [continue]}}]
}

# Spare groups
# Each group is a tie cell and the gates named after it. A gate is free while
# every input still sits on its group's tie net and its output is open.
set spare_kinds [lsort -unique $spare_group]
set spares {}
set ties {}
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^(.*)_tie$} $name -> group]} {
        dict set ties $group $inst
    } elseif {[regexp {^(.*)_[a-z0-9]+_\d+$} $name -> group]} {
        dict lappend members $group $inst
    }
}
set complete 0
dict for {group tie} $ties {
    if {![dict exists $members $group]} {
        continue
    }
    set tie_net [[lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    if {$tie_net eq "NULL"} {
        continue
    }
    set kinds [lsort -unique [lmap inst [dict get $members $group] {regsub {_ASAP7_.*$} [[$inst getMaster] getName] ""}]]
    if {[llength [missing_from $spare_kinds $kinds]] > 0} {
        continue
    }
    incr complete
    foreach inst [dict get $members $group] {
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                set free 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend spares [list $inst [regsub {_ASAP7_.*$} [[$inst getMaster] getName] ""] [centre $inst] $group $tie_net]
        }
    }
}
puts [format "Spares: %d complete groups, %d free gates" $complete [llength $spares]]

# Changes
# Each gate recipe gives the master, the polarity of its output and, for each
# input pin, a signal and the polarity it wants. The recipes of a change give
# the same function, as the true value or the complement, and the cheapest
# wins, the first on a tie. Change (b) first tries e & (~h | ~m), which takes
# the hold bit and the at-MMU flag straight from their flops' QN: their true
# copies may stand far off, at the register ring's snapshot.
set changes [list \
    a [dict create \
        title "drain precedence" unit u_drain request req_q request_key rq \
        signals {rr {u_drain req_replay_q 1} rq {u_drain req_q 1} rn {u_drain replay_none_q 0}} \
        recipes {
            {AO22x1 0 {A1 rr 0 A2 rr 0 B1 rq 0 B2 rn 0}}
            {AO22x1 1 {A1 rr 1 A2 rq 1 B1 rr 1 B2 rn 1}}
        } \
        loop {u_drain.grant_q* u_drain.u_arbiter.first_q*} \
        kept {u_drain.count_replay_wait* u_drain.head_replay_last_q* u_drain.replay_any_last_q*} \
        grant {u_drain.grant_q*}] \
    b [dict create \
        title "splitter hold on miss" unit u_split request eligible_q request_key e \
        signals {e {u_split eligible_q 1} h {u_split.u_hold_sync stage2_q 0} m {u_split at_mmu_q 1}} \
        recipes {
            {AO22x1 0 {A1 e 0 A2 h 1 B1 e 0 B2 m 1}}
            {AOI22x1 1 {A1 e 0 A2 h 1 B1 e 0 B2 m 1}}
            {AOI22x1 0 {A1 e 1 A2 e 1 B1 h 0 B2 m 0}}
            {AO22x1 1 {A1 e 1 A2 e 1 B1 h 0 B2 m 0}}
        } \
        loop {u_split.u_pick_arbiter.first_q* u_split.cut_pick_q*} \
        kept {} \
        grant {u_split.cut_pick_q*}]]

# Loads of the request that the arbiter takes
# A load belongs to the arbiter when its fan-out reaches the arbiter's own
# order registers or the registered grant. A load that reaches only the kept
# registers stays, and one that reaches both would need logic duplicated, so
# the run stops on it. Scan inputs always stay.
proc endpoint_owners {pin} {
    set owners {}
    foreach endpoint [get_fanout -from $pin -endpoints_only] {
        set inst [get_cells -quiet -of_objects $endpoint]
        if {$inst eq ""} {
            continue
        }
        # The walk stops at a clock gate, so the registers that it gates
        # stand for it.
        if {[get_property $inst is_clock_gate]} {
            foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
                foreach gated [get_fanout -from $output -endpoints_only] {
                    set gated_inst [get_cells -quiet -of_objects $gated]
                    if {$gated_inst ne ""} {
                        lappend owners [get_full_name $gated_inst]
                    }
                }
            }
        } else {
            lappend owners [get_full_name $inst]
        }
    }
    return $owners
}
proc classify_loads {nets loop_names kept_names} {
    set moved {}
    set stays {}
    foreach {net polarity} $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [master_kind [$inst getMaster]]
            if {$kind eq "inverter" || $kind eq "buffer"} {
                continue
            }
            if {$kind eq "register" && ($pin eq "SI" || $pin eq "SE")} {
                lappend stays [list $iterm $polarity scan]
                continue
            }
            set in_loop 0
            set in_kept 0
            foreach owner [endpoint_owners [sta_pin $iterm]] {
                if {[dict exists $loop_names $owner]} {
                    set in_loop 1
                }
                if {[dict exists $kept_names $owner]} {
                    set in_kept 1
                }
            }
            if {$in_loop && $in_kept} {
                fail_now "[$inst getName]/$pin feeds both the arbiter and kept Rev A logic"
            }
            if {$in_loop} {
                lappend moved [list $iterm $polarity]
            } else {
                lappend stays [list $iterm $polarity [expr {$in_kept ? "kept" : "other"}]]
            }
        }
    }
    return [list $moved $stays]
}

proc net_with {nets polarity} {
    foreach {net net_polarity} $nets {
        if {$net_polarity == $polarity} {
            return $net
        }
    }
    return NULL
}

# Plan
set plans {}
set over_limit 0
foreach {change spec} $changes {
    set unit [dict get $spec unit]
    set requests [loop_registers $unit [dict get $spec request]]
    if {[dict size $requests] != $num_streams} {
        fail_now "change ($change): found [dict size $requests] $unit.[dict get $spec request] flops, expected $num_streams"
    }
    set loop_names [name_set [dict get $spec loop]]
    set kept_names [name_set [dict get $spec kept]]
    if {[dict size $loop_names] == 0} {
        fail_now "change ($change): no registers match [dict get $spec loop]"
    }
    set families {}
    dict for {key signal} [dict get $spec signals] {
        lassign $signal signal_unit signal_name indexed
        set registers [loop_registers $signal_unit $signal_name]
        if {[dict size $registers] == 0} {
            fail_now "change ($change): no register $signal_unit.$signal_name"
        }
        for {set stream 0} {$stream < $num_streams} {incr stream} {
            set index [expr {$indexed ? $stream : 0}]
            if {![dict exists $registers $index]} {
                fail_now "change ($change): no register $signal_unit.$signal_name\[$index\]"
            }
            dict set families $key/$index [register_nets [dict get $registers $index]]
        }
    }
    set streams {}
    set planned_inverters {}
    set gate_count 0
    for {set stream 0} {$stream < $num_streams} {incr stream} {
        lassign [classify_loads [dict get $families [dict get $spec request_key]/$stream] $loop_names $kept_names] moved stays
        if {[llength $moved] == 0} {
            fail_now "change ($change): no arbiter load found on stream $stream's request"
        }
        set best {}
        foreach recipe [dict get $spec recipes] {
            lassign $recipe kind out_polarity pins
            set cost 1
            set inverters {}
            foreach {pin key polarity} $pins {
                set index [expr {[lindex [dict get $spec signals $key] 2] ? $stream : 0}]
                set need $key/$index/$polarity
                if {[net_with [dict get $families $key/$index] $polarity] eq "NULL" \
                        && [lsearch -exact $planned_inverters $need] < 0 && [lsearch -exact $inverters $need] < 0} {
                    lappend inverters $need
                    incr cost
                }
            }
            set output_inverter 0
            foreach load $moved {
                if {[lindex $load 1] != $out_polarity} {
                    set output_inverter 1
                }
            }
            incr cost $output_inverter
            if {$best eq "" || $cost < [dict get $best cost]} {
                set best [dict create cost $cost recipe $recipe inverters $inverters output_inverter $output_inverter]
            }
        }
        puts [format "  stream %d: %d arbiter loads move, %d loads stay (%s)" $stream [llength $moved] [llength $stays] \
            [join [lsort -unique [lmap load $stays {lindex $load 2}]] ", "]]
        lappend planned_inverters {*}[dict get $best inverters]
        incr gate_count [dict get $best cost]
        dict set streams $stream [dict merge $best [dict create moved $moved stays $stays]]
    }
    dict set plans $change [dict create streams $streams inverters $planned_inverters gates $gate_count families $families]
    puts [format "Change (%s), %s: %d gates planned (limit %d)" $change [dict get $spec title] $gate_count $max_gates]
    if {$gate_count > $max_gates} {
        puts "FAIL change ($change) takes $gate_count gates, more than $max_gates"
        incr over_limit
    }
}
if {$over_limit > 0} {
    puts "revb_dry_run: failed"
    exit 1
}

# Endpoints and their slack
proc endpoints_of {sources} {
    set names {}
    if {[llength $sources] == 0} {
        return $names
    }
    foreach pin [get_fanout -from $sources -endpoints_only] {
        dict set names [get_full_name $pin] $pin
    }
    return $names
}
proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} {
        return ""
    }
    return $slack
}
proc register_outputs {patterns} {
    set pins {}
    foreach cell [get_cells -quiet [hierarchy_forms $patterns]] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            lappend pins $pin
        }
    }
    return $pins
}
proc load_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}
proc changed_nets {change} {
    set nets {}
    dict for {key nets_of} [dict get $::plans $change families] {
        foreach {net polarity} $nets_of {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

set before {}
foreach {change spec} $changes {
    set moved_pins {}
    dict for {stream plan} [dict get $plans $change streams] {
        foreach load [dict get $plan moved] {
            lappend moved_pins [sta_pin [lindex $load 0]]
        }
    }
    set grant_pins [register_outputs [dict get $spec grant]]
    set gates [endpoints_of $moved_pins]
    set loop [endpoints_of [concat $moved_pins $grant_pins]]
    set reached [endpoints_of [load_pins [changed_nets $change]]]
    dict set plans $change gates_before $gates
    dict set plans $change loop_before $loop
    dict set plans $change reached_before $reached
    dict for {name pin} [dict merge $gates $loop $reached] {
        dict set before $name [slack_of $pin]
    }
}

# Spare choice
# Each gate takes the nearest free spare of its kind to the pins it will join,
# within the reach of a spare group.
proc take_spare {kind target what} {
    set best -1
    set best_distance 0
    set index 0
    foreach spare $::spares {
        lassign $spare inst spare_kind location
        if {$spare_kind eq $kind} {
            set d [distance $location $target]
            if {$best < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
        }
        incr index
    }
    if {$best < 0} {
        fail_now "no free $kind left for $what"
    }
    if {$best_distance > $::reach} {
        fail_now [format "nearest free %s for %s is %.1f um away, beyond the %.1f um reach" $kind $what $best_distance $::reach]
    }
    set spare [lindex $::spares $best]
    set ::spares [lreplace $::spares $best $best]
    return $spare
}
proc location_of_net_driver {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    return [list [centre [$driver getInst]]]
}

# Each edit is also kept as a line of the change's edit script, which the
# ECO stage replays on Rev A's routed database.
set edit_lines {}
proc edit_line {line} {
    dict lappend ::edit_lines $::current_change $line
}

# The tie net and the spare are marked dont_touch by the spare stage, so the
# marks are lifted for the edit and set again on what the edit used.
proc connect_spare {spare inputs output_net use} {
    lassign $spare inst kind location group tie_net
    # New nets of this gate follow its heading.
    set nets_first {}
    while {[string match "new_net *" [lindex [dict get $::edit_lines $::current_change] end]]} {
        set nets_first [linsert $nets_first 0 [lindex [dict get $::edit_lines $::current_change] end]]
        dict set ::edit_lines $::current_change [lrange [dict get $::edit_lines $::current_change] 0 end-1]
    }
    edit_line ""
    edit_line [format "# %s, %s at (%.2f, %.2f) um: %s" [$inst getName] [[$inst getMaster] getName] {*}$location $use]
    foreach line $nets_first {
        edit_line $line
    }
    foreach {pin net} $inputs {
        set driver [driver_of $net]
        set from [expr {$driver eq "NULL" ? "" : "  ;# from [[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        edit_line "[list connect_pin [$inst getName] $pin [$net getName]]$from"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            edit_line [list connect_pin [$inst getName] [[$iterm getMTerm] getName] [$output_net getName]]
        }
    }
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail_now "cannot create net $name"
    }
    edit_line [list new_net $name]
    return $net
}

foreach {change spec} $changes {
    set current_change $change
    dict set edit_lines $change {}
    set plan [dict get $plans $change]
    set families [dict get $plan families]
    set unit [dict get $spec unit]
    set request [dict get $spec request]
    set gates {}
    set new_nets {}

    # Main gates
    set mains {}
    dict for {stream stream_plan} [dict get $plan streams] {
        lassign [dict get $stream_plan recipe] kind out_polarity pins
        set points {}
        foreach load [dict get $stream_plan moved] {
            lappend points [centre [[lindex $load 0] getInst]]
        }
        foreach {pin key polarity} $pins {
            set index [expr {[lindex [dict get $spec signals $key] 2] ? $stream : 0}]
            set nets [dict get $families $key/$index]
            set source [net_with $nets $polarity]
            if {$source eq "NULL"} {
                set source [net_with $nets [expr {!$polarity}]]
            }
            lappend points {*}[location_of_net_driver $source]
        }
        set spare [take_spare $kind [centroid $points] "change ($change) stream $stream"]
        dict set mains $stream $spare
        lappend gates [list $spare "stream $stream [expr {$out_polarity ? {complement} : {request}}]"]
    }

    # Inverters for inputs that have only the other polarity
    foreach need [dict get $plan inverters] {
        lassign [split $need /] key index polarity
        set source [net_with [dict get $families $key/$index] [expr {!$polarity}]]
        set points [location_of_net_driver $source]
        dict for {stream stream_plan} [dict get $plan streams] {
            foreach {pin pin_key pin_polarity} [lindex [dict get $stream_plan recipe] 2] {
                set pin_index [expr {[lindex [dict get $spec signals $pin_key] 2] ? $stream : 0}]
                if {"$pin_key/$pin_index/$pin_polarity" eq $need} {
                    lappend points [lindex [dict get $mains $stream] 2]
                }
            }
        }
        set spare [take_spare INVx1 [centroid $points] "change ($change) input $need"]
        set signal [dict get $spec signals $key]
        set net [new_net [format "revb_%s_%s_%s_copy%s" [string map {. _} [lindex $signal 0]] [lindex $signal 1] \
            $index [expr {$polarity ? "_n" : ""}]]]
        connect_spare $spare [list A $source] $net "inverted copy of $key/$index"
        dict lappend families $key/$index $net $polarity
        lappend new_nets $net
        lappend gates [list $spare "input $key/$index"]
    }

    # Main gates wired, output inverters and the moved loads
    dict for {stream stream_plan} [dict get $plan streams] {
        lassign [dict get $stream_plan recipe] kind out_polarity pins
        set inputs {}
        foreach {pin key polarity} $pins {
            set index [expr {[lindex [dict get $spec signals $key] 2] ? $stream : 0}]
            lappend inputs $pin [net_with [dict get $families $key/$index] $polarity]
        }
        set outputs {}
        set main_net [new_net [format "revb_%s_%s_%d%s" $unit $request $stream [expr {$out_polarity ? "_n" : ""}]]]
        connect_spare [dict get $mains $stream] $inputs $main_net \
            "stream $stream [expr {$out_polarity ? {request, complement} : {request}}]"
        dict set outputs $out_polarity $main_net
        lappend new_nets $main_net
        if {[dict get $stream_plan output_inverter]} {
            set points [list [lindex [dict get $mains $stream] 2]]
            foreach load [dict get $stream_plan moved] {
                if {[lindex $load 1] != $out_polarity} {
                    lappend points [centre [[lindex $load 0] getInst]]
                }
            }
            set spare [take_spare INVx1 [centroid $points] "change ($change) stream $stream output"]
            set other [expr {!$out_polarity}]
            set net [new_net [format "revb_%s_%s_%d%s" $unit $request $stream [expr {$other ? "_n" : ""}]]]
            connect_spare $spare [list A $main_net] $net "stream $stream request, other polarity"
            dict set outputs $other $net
            lappend new_nets $net
            lappend gates [list $spare "stream $stream output"]
        }
        edit_line ""
        edit_line "# stream $stream: arbiter loads of the request move to the new gate"
        foreach load [dict get $stream_plan moved] {
            lassign $load iterm polarity
            set net [dict get $outputs $polarity]
            edit_line [list connect_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
            $iterm connect $net
        }
    }
    dict set plans $change families $families
    dict set plans $change gates $gates
    dict set plans $change new_nets $new_nets
}
if {$routed} {
    global_route -end_incremental
}
estimate

# Reports
proc sta_net {net} {
    return [get_nets [$net getName]]
}
proc net_length {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
    }
    if {[llength $points] < 2} {
        return 0.0
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
# The open timer has no capacitance property on nets, so its net report is
# read instead, taking the larger of a range.
proc net_capacitance {net} {
    if {![catch {get_property [sta_net $net] capacitance} capacitance]} {
        return $capacitance
    }
    set file $::out_dir/net_report.txt
    report_net -digits 3 [$net getName] > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        fail_now "no capacitance in the report of net [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# A routed database gives each net its global route's length, a placed one the
# half perimeter of its pins.
proc route_lengths {nets} {
    set lengths {}
    if {!$::routed || [llength $nets] == 0} {
        return $lengths
    }
    set file $::out_dir/wire_length.txt
    report_wire_length -net [lmap net $nets {$net getName}] -global_route -file $file
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\S+:\s+(\S+)\s+([0-9.]+)\s+\d+} $line -> name length]} {
            dict set lengths $name $length
        }
    }
    close $channel
    file delete $file
    return $lengths
}
proc short_list {names count} {
    if {[llength $names] <= $count} {
        return [join $names ", "]
    }
    return "[join [lrange $names 0 [expr {$count - 1}]] {, }] and [expr {[llength $names] - $count}] more"
}

set summary {}
set report_file [file normalize $out_dir/${base}_revb.rpt]
set report [open $report_file w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "Rev B dry run on $layout, parasitics from $parasitics, [expr {$clock_tree ? "propagated" : "ideal"}] clocks, SS libraries, [file tail $sdc]"
say "Wire lengths [expr {$routed ? "from global routes" : "as half perimeters of the pins"}]"
foreach {change spec} $changes {
    set plan [dict get $plans $change]
    say ""
    say "Change ($change), [dict get $spec title]"

    say "  Spare gates"
    say [format "    %-32s %-22s %17s %9s  %s" instance master "location um" "load um" use]
    set gate_count 0
    foreach gate [dict get $plan gates] {
        lassign $gate spare use
        lassign $spare inst kind location
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set far 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set far [expr {max($far, [distance $location [centre [$iterm getInst]]])}]
            }
        }
        say [format "    %-32s %-22s %8.2f %8.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
            {*}$location $far $use]
        incr gate_count
    }

    say "  Nets at SS"
    say [format "    %-34s %-36s %5s %8s %8s %8s  %s" net driver loads "wire um" "cap fF" "slew ps" "loads"]
    set nets [lsort -unique [concat [changed_nets $change] [dict get $plan new_nets]]]
    set lengths [route_lengths $nets]
    foreach net $nets {
        set length [expr {[dict exists $lengths [$net getName]] ? [dict get $lengths [$net getName]] : [net_length $net]}]
        set driver [driver_of $net]
        set driver_name [expr {$driver eq "NULL" ? "-" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        set slew [expr {$driver eq "NULL" ? "" : [get_property [sta_pin $driver] slew_max]}]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
        say [format "    %-34s %-36s %5d %8.2f %8.2f %8.1f  %s" [$net getName] $driver_name [llength $loads] \
            $length [net_capacitance $net] $slew [short_list $loads 4]]
    }

    say "  Setup slack at SS, ps"
    set new_outputs [load_pins [dict get $plan new_nets]]
    set gates_after [endpoints_of $new_outputs]
    set loop_after [endpoints_of [concat $new_outputs [register_outputs [dict get $spec grant]]]]
    set reached_after [endpoints_of [load_pins $nets]]
    foreach {label endpoints_before endpoints_after} [list \
            "new gates' fan-out" [dict get $plan gates_before] $gates_after \
            "arbiter loop" [dict get $plan loop_before] $loop_after \
            "all reached endpoints" [dict get $plan reached_before] $reached_after] {
        set endpoints [dict merge $endpoints_before $endpoints_after]
        set worst_before ""
        set worst_after ""
        set worst_pin ""
        set cost 0.0
        set cost_at ""
        set cost_after ""
        dict for {name pin} $endpoints {
            set after [slack_of $pin]
            set was [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
            if {$was ne "" && ($worst_before eq "" || $was < $worst_before)} {
                set worst_before $was
            }
            if {$after ne "" && ($worst_after eq "" || $after < $worst_after)} {
                set worst_after $after
                set worst_pin $name
            }
            if {$was ne "" && $after ne "" && $was - $after > $cost} {
                set cost [expr {$was - $after}]
                set cost_at $name
                set cost_after $after
            }
        }
        if {$worst_after eq "" || $worst_before eq ""} {
            fail_now "change ($change): no timed endpoint in the $label"
        }
        say [format "    %-22s %5d endpoints, worst before %7.1f, after %7.1f at %s" $label [dict size $endpoints] \
            $worst_before $worst_after $worst_pin]
        if {$cost_at eq ""} {
            say [format "    %-22s no endpoint lost slack" ""]
        } else {
            say [format "    %-22s largest loss %.1f at %s, %.1f left" "" $cost $cost_at $cost_after]
        }
        if {$label eq "arbiter loop"} {
            dict set summary $change [list $gate_count $worst_after $worst_pin $cost]
        }
    }
    set gate_outputs [lmap gate [dict get $plan gates] {get_pins [[lindex $gate 0 0] getName]/Y}]
    report_checks -through $gate_outputs -path_delay max -fields {slew capacitance fanout} -digits 1 \
        > $out_dir/${base}_revb_$change.path.rpt
}

# Edit scripts, one a change
if {$edits_dir ne ""} {
    file mkdir $edits_dir
    foreach {change spec} $changes {
        set channel [open $edits_dir/change_$change.tcl w]
        puts $channel "# Rev B change ($change), [dict get $spec title]: [llength [dict get $plans $change gates]] spare gates"
        puts $channel "# Generated by flow/revb_dry_run.tcl on Rev A's routed database (make revb-edits); not edited by hand."
        puts $channel "# Each block names one spare gate, its master, place and use, then connects its pins."
        foreach line [dict get $edit_lines $change] {
            puts $channel $line
        }
        close $channel
    }
    puts "Wrote the edit scripts to $edits_dir"
}

# Edited layout and netlist
write_db $out_db
write_def [file rootname $out_db].def
write_verilog [file rootname $out_db].v
say ""
say "Wrote $out_dir/${base}_revb.odb, its DEF and netlist"
foreach {change spec} $changes {
    lassign [dict get $summary $change] gate_count worst endpoint cost
    say [format "Change (%s): %d gates, worst slack %.1f ps at %s (loss %.1f ps)" $change $gate_count $worst $endpoint $cost]
}
close $report
puts "revb_dry_run: passed"

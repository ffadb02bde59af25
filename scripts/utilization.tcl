# Core utilization and shape

set report utilization
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] pending.tcl]

# Limits
# Repair and the clock tree add cells to a core sized for the target, so the
# utilization may drift three points either way.
set utilization_min [expr {$target_utilization - 0.03}]
set utilization_max [expr {$target_utilization + 0.03}]
# Rounding to whole rows and sites moves the aspect by far less than 0.1.
set aspect_min [expr {$core_aspect - 0.1}]
set aspect_max [expr {$core_aspect + 0.1}]

# Area by kind
array set count {cells 0 taps 0 macros 0 fill 0}
array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[is_fill $master]} {
        set kind fill
    } elseif {[is_tap $master]} {
        set kind taps
    } else {
        set kind cells
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [master_area $master]}]
}

set core_area [expr {$core_width * $core_height}]
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {$used / $core_area}]
set aspect [expr {$core_width / $core_height}]

puts "Utilization: $layout"
puts [format "%-28s %8s %12s" kind count "area um2"]
foreach {kind label} {cells "standard cells and spares" taps "tap cells" macros "memories" fill "fill and decap (left out)"} {
    puts [format "%-28s %8d %12.1f" $label $count($kind) $area($kind)]
}
puts [format "core                         %.2f x %.2f um, %.1f um2" $core_width $core_height $core_area]
puts [format "utilization                  %.2f%% (%.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
puts [format "aspect                       %.3f (%.2f to %.2f)" $aspect $aspect_min $aspect_max]

if {$count(cells) == 0} {
    fail "no standard cells"
}
if {$count(macros) == 0} {
    fail "no memories"
}
# An open item listed with its figure stands in place of a failure, up to that figure
set utilization_listed [pending_figure utilization]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
    set outside [format "utilization %.2f%% outside %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
    if {$utilization_listed ne "" && 100 * $utilization <= $utilization_listed} {
        puts "OPEN $outside, listed up to $utilization_listed% as utilization in signoff/pending"
    } else {
        fail $outside
    }
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
    fail [format "aspect %.3f outside %.2f to %.2f" $aspect $aspect_min $aspect_max]
}

finish

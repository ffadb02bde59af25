# SLVT share of the standard cells

set report vt_share
source [file join [file dirname [info script]] read_layout.tcl]

# Limits
# SLVT cells leak the most, and synthesis is held to the same share.
set slvt_max 0.32

# Cells by Vt
# Every cell with logic counts, spares and clock tree included. Taps, fill,
# decap, tie cells and antenna diodes are left out, since repair and routing
# add them by the row or by the net and none of them switches.
array set by_vt {R 0 L 0 SL 0}
set left_out 0
set unparsed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[is_fill $master] || [is_tap $master] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
            || [regexp {^(TIEHI|TIELO|ANTENNA)} $name]} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        lappend unparsed "[$inst getName] ($name)"
        continue
    }
    incr by_vt($vt)
}
set counted [expr {$by_vt(R) + $by_vt(L) + $by_vt(SL)}]

puts "Vt share: $layout"
puts [format "%-24s %8s %8s" Vt cells share]
foreach {vt label} {R "R (regular)" L "L (low)" SL "SL (super-low)"} {
    puts [format "%-24s %8d %7.2f%%" $label $by_vt($vt) [expr {$counted ? 100.0 * $by_vt($vt) / $counted : 0}]]
}
puts [format "%-24s %8d" counted $counted]
puts [format "%-24s %8d" "left out (tap, fill, tie)" $left_out]

if {[llength $unparsed]} {
    fail "[llength $unparsed] cells of no known Vt: [lrange $unparsed 0 4]"
}
if {$counted == 0} {
    fail "no standard cells"
} elseif {double($by_vt(SL)) / $counted > $slvt_max} {
    fail [format "SLVT share %.2f%% over %.0f%%" [expr {100.0 * $by_vt(SL) / $counted}] [expr {100 * $slvt_max}]]
}

finish

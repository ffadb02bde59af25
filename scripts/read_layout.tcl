# Settings, layout and verdicts shared by the layout reports

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    puts "$::report: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

if {[catch {source [file join [file dirname [info script]] .. flow settings.tcl]} message]} {
    fail "cannot load the layout settings: $message"
    finish
}

# A database carries its own technology and masters, and a DEF is read over the
# kit's LEFs, so the same report runs on the router's database and on a DEF
# written by any tool.
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : ""}]
if {$layout eq "" || ![file readable $layout]} {
    fail "cannot read the layout '$layout' (LAYOUT)"
    finish
}
if {[catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_def $layout
    }
} message]} {
    fail "cannot read $layout: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $layout"
    finish
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Core
# The core is the box around the rows, so a layout without rows has none.
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_width <= 0 || $core_height <= 0} {
    fail "no core area in $layout"
    finish
}

# Physical cells without logic
# Fill and decap are found by master name as well as by class, because a DEF
# read over another LEF may give them plain CORE.
proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_tap {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

# Bad layouts for the layout reports, made from a good one (BAD_KIND: core, vt
# or spares)

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set kind $::env(BAD_KIND)

switch $kind {
    core {
        # Rows above 70% of the core's height are removed and the core is cut
        # to match, a 2.3:1 strip with every cell still in it.
        set cut [expr {[$core yMin] + 0.7 * [$core dy]}]
        set removed 0
        set top [$core yMin]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= $cut} {
                odb::dbRow_destroy $row
                incr removed
            } else {
                set top [expr {max($top, [$box yMax])}]
            }
        }
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
        puts "Bad layout: $removed rows removed"
    }
    vt {
        # Every second regular-Vt logic cell outside the spares takes its SLVT
        # twin.
        set swapped 0
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
                    || ![regexp {^(.+)_R$} [$master getName] -> base]} {
                continue
            }
            if {[incr index] % 2} {
                continue
            }
            set twin [$db findMaster ${base}_SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "Bad layout: $swapped cells swapped to SLVT"
    }
    spares {
        # Every spare cell in the south-west sixth of the core is deleted, and
        # each drain cluster group gets a NAND2x2 for its NAND2x1. The placer
        # marks spares dont_touch, which the database enforces on edits too.
        set x_limit [expr {[$core xMin] + [$core dx] / 3}]
        set y_limit [expr {[$core yMin] + [$core dy] / 2}]
        foreach net [$block getNets] {
            if {[string match spare_* [$net getName]]} {
                $net setDoNotTouch 0
            }
        }
        set deleted 0
        set resized 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name]} {
                continue
            }
            $inst setDoNotTouch 0
            set box [$inst getBBox]
            if {[$box xMax] < $x_limit && [$box yMax] < $y_limit} {
                odb::dbInst_destroy $inst
                incr deleted
            } elseif {[regexp {^spare_u_drain_\d+_nand2x1_0$} $name]} {
                $inst swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]
                incr resized
            }
        }
        puts "Bad layout: $deleted spare cells deleted, $resized drain NAND2x1 resized"
    }
    default {
        error "unknown BAD_KIND $kind"
    }
}

write_db $::env(BAD_LAYOUT)

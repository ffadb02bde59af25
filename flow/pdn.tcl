# Power grid with rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9

source [file dirname [info script]]/common.tcl
open_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer spec} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] \
        -spacing [dict get $spec spacing] -pitch [dict get $spec pitch] \
        -offset [dict get $spec offset]
}

# Core grid
# The mesh on M8 and M9 is the block's supply pin, under the bumps of the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $mesh_strap
strap core M9 $mesh_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the generated arrays keep the V6 to V8 cuts apart by the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8_m9

# Macro grids
# M5 straps cross each memory's M4 rails and meet the core's M6 straps above it.
# No halo, so the core straps reach the rails of the rows cut beside a memory.
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo 0
strap memories M5 $macro_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $pnr_dir/2_pdn.$net.rpt
}

save_stage 2_pdn

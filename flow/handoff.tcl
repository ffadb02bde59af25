# Hand-off views of the routed block: Liberty of one corner, the abstract LEF,
# the SDC of one mode

source [file dirname [info script]]/common.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# One corner a session, or the fast view takes the slow clock-to-output.
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $pnr_dir/11_finish.odb

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $pnr_dir/$design.final.spef

# The SDC of each mode and the LEF come from slow sessions; a test mode gives
# its SDC alone.
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out_dir/${design}_$::env(HANDOFF_MODE).sdc
}
if {$::env(HANDOFF_MODE) ne "func"} {
    puts "Hand-off: $::env(HANDOFF_MODE) SDC in $out_dir"
    exit
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# The constraints' port driver (BUFx4) stays read: models written with and
# without it were byte-identical on this block.
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "Hand-off: $corner views in $out_dir"

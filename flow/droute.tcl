# Detailed route on the global route's guides, then repair on extracted wires

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_both_corners 9_groute
read_guides $pnr_dir/9_groute.guide

detailed_route -output_drc $pnr_dir/10_droute.drc.rpt -droute_end_iter $droute_iterations -verbose 1

# Repair on the extracted wires, with rerouting of what it changes
# Setup repair takes no hold cell, being slow, so they stay free for hold.
unset_dont_use [get_lib_cells $hold_cells]
run_hook routed_repair

save_stage 10_droute

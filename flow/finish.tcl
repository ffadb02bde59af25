# Fillers, supply connections and the final views of the routed block

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_both_corners 10_droute

# Every gap in the rows gets a filler, so the wells and rails run unbroken.
filler_placement $filler_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 11_finish
write_def $pnr_dir/$design.final.def
write_verilog -remove_cells $physical_only_cells $pnr_dir/$design.final.v

# The timer takes the extracted wires from the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$design.final.spef
read_spef $pnr_dir/$design.final.spef
report_corners "Routed timing"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1

# Rev B's final views: DEF, netlist, extracted wires and timing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_both_corners 13_change_b
set views $::env(REVB_VIEWS)

# Placement is Rev A's, fillers included, so nothing is placed here.
save_stage 14_finish
check_placement
write_def $views.def
write_verilog -remove_cells $physical_only_cells $views.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views.spef
read_spef $views.spef
report_corners "Routed timing"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1

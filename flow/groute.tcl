# Global route, then setup and hold repair on its parasitics

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_both_corners 8_cts

# Routing resources
# A quarter of every signal layer stays free for the detailed router, as in the
# placement stage's probe that routed without overflow.
set_global_routing_layer_adjustment $signal_layers $route_reserve
global_route -congestion_iterations 100 -congestion_report_file $pnr_dir/9_groute.congestion.rpt \
    -guide_file $pnr_dir/9_groute.guide
estimate_parasitics -global_routing
report_corners "Global route timing before repair"

# Repair
# The cells that repair adds are placed legally and only their nets are
# routed again.
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization
repair_setup_and_hold $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/9_groute.congestion.rpt
check_placement

estimate_parasitics -global_routing
report_corners "Global route timing"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1

save_stage 9_groute
write_guides $pnr_dir/9_groute.guide

# Global placement, timed at the slow corner, before the scan chains are stitched

source [file dirname [info script]]/common.tcl
open_stage 3_scan_swap
read_constraints

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage 4_place

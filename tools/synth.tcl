# gatesyn script: flat synthesis of the block at the slow corner

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units (ps, fF), so the standard cells come first and
# the macros, whose views are in ns and pF, last.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Keep every register under its RTL name and polarity, constant and duplicate
# ones included, so that the sign-off rtl check and the equivalence checker can
# pair them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# The clock_gate wrapper already places ICGx1; more are inferred with the same
# cell so that the layout sees one gate type.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Sources
set list [open $::env(SYNTH_RTL_LIST)]
set files [split [string trim [read $list]] "\n"]
close $list
set options [list -top $top -parameter NUM_STREAMS=$::env(NUM_STREAMS)]
foreach folder $::env(SYNTH_RTL_INCLUDE) { lappend options -include $folder }
read_rtl {*}$options {*}$files
set_reset_inputs $::env(SYNTH_RESETS)
read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so ports
# are timed against ideal clocks here. Without a latency the estimate would put
# a whole clock tree in front of every output budget.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/hints

write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 200 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_self_check > $out/self_check.rpt

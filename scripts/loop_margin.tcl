# Setup slack left on the drain and splitter loops at SS, against the full
# period of the functional constraints, on a placed stage of the layout.
# Fails when a loop keeps less than its reserve, or when a loop has no flops
# or no timed path.

source [file dirname [info script]]/../flow/common.tcl
set stage [expr {[info exists ::env(LOOP_STAGE)] ? $::env(LOOP_STAGE) : "7_place_repair"}]
if {[catch {open_stage $stage} message]} {
    puts "FAIL cannot read stage $stage: $message"
    exit 1
}
read_sdc $::env(LOOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set reserves [list \
    drain [expr {[info exists ::env(DRAIN_RESERVE_PS)] ? $::env(DRAIN_RESERVE_PS) : 219}] \
        {u_drain.req_q* u_drain.head_replay_q* u_drain.req_replay_q* u_drain.replay_any_q* u_drain.replay_none_q*} \
    splitter [expr {[info exists ::env(SPLIT_RESERVE_PS)] ? $::env(SPLIT_RESERVE_PS) : 218}] \
        {u_split.eligible_q*}]

puts "Loop margins on $stage"
set failed 0
foreach {loop reserve patterns} $reserves {
    set flops [get_cells -quiet $patterns]
    if {[llength $flops] == 0} {
        puts "FAIL $loop: no loop flops match $patterns"
        incr failed
        continue
    }
    set paths [find_timing_paths -from $flops -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "FAIL $loop: no timed path from its [llength $flops] flops"
        incr failed
        continue
    }
    set worst [expr {[[lindex $paths 0] slack] * 1e12}]
    set verdict [expr {$worst >= $reserve ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s %s: worst slack %.1f ps from %d flops, reserve %d ps" $verdict $loop $worst [llength $flops] $reserve]
    foreach path [lrange $paths 0 4] {
        puts [format "    %7.1f  %s -> %s" [expr {[$path slack] * 1e12}] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
puts "loop_margin: $failed failed"
exit [expr {$failed > 0}]

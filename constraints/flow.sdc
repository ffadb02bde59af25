# Layout: functional clocks with scan_en and test_mode free, so that placement,
# repair and hold fixing also see the shift paths

set clk_period 1000
set ring_clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# Test controls
# scan_en and test_mode are static during a functional test and change only
# between shift and capture, but are timed here at clk so that their buffer
# trees get built and sized.
port_budget clk 300 {scan_en test_mode}

# Rev B reserve on the drain and splitter loops
# The metal-only changes of Rev B put spare gates between these flops and their
# arbiters. The dry run on the routed block cost 118.7 ps (drain) and 117.6 ps
# (splitter), so every path that starts at them keeps that cost plus 100 ps of
# setup slack at SS. These bounds tighten the period for the layout's repair
# only; the sign-off modes time the same paths at the full period.
set drain_loop_flops [get_cells {u_drain.req_q* u_drain.head_replay_q* u_drain.req_replay_q* u_drain.replay_any_q* u_drain.replay_none_q*}]
set_max_delay [expr {$clk_period - 219}] -from $drain_loop_flops
set split_loop_flops [get_cells {u_split.eligible_q*}]
set_max_delay [expr {$clk_period - 218}] -from $split_loop_flops

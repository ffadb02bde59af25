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

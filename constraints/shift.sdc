# Scan shift: both clock ports carry the 100 MHz tester clock

set clk_period 10000
set ring_clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Scan flops take SI and clock gates are open while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the asynchronous set of the reset synchronizers off while shifting.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# Functional mode

set clk_period 1000
set ring_clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so the reset inputs reach their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# Clocks, uncertainty and derates, with clk_period and ring_clk_period (ps) from the mode file

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# ring_clk
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Single bits cross through two-flop synchronizers
# and words are held under a request and acknowledge handshake that takes at
# least two cycles of either clock, so a crossing needs no hold check, only a
# bound of one clk period that keeps the bits of a word well inside the
# handshake.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
# Hold has no meaning between asynchronous clocks, and the bound above still applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

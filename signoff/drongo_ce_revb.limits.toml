# Drongo-CE copy queue, Rev B (metal-only respin): the same limits as Rev A (targets section of the requirements)
kind = "block"
kit = "asap7"
# ceiling: twice the planned size. The first synthesis at the smallest stream
# count (NUM_STREAMS = 6) corrected the planned 48,000 cells to about 101,000.
cells = 202000

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
corner = "SS"                      # targets stand at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5, fakeram7_64x256 = 1.5 }

# clocks by mode; uncertainty is [hold, setup]
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["mmu_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained copy rate, one 64-byte beat each way per cycle
[[goal]]
figure = "bench_read_beats_pct"
min = 98.0

[[goal]]
figure = "bench_write_beats_pct"
min = 98.0

# outline: 1.6:1 at 52% utilization of the routed block (core 363.5 x 227.3 um)
[[goal]]
figure = "die_area_um2"
max = 85500.0

# Channel group partition: limits from the specification

kind = "block"
kit = "asap7"

# planned 26,000 cells
cells = 52000

[limits]
# share of the 3% static drop per rail; the top takes 2.0
ir_drop_pct = 0.9

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram_256x64 = 0.8 }

[[goal]]
figure = "bench_channel_rate_msps"
min = 200.0

# Outline from 54% starting utilization at 2:1: the cells that enter global
# placement (synthesized cells with their scan flops) and the three macros,
# about 137.4 x 69.9 um of die
[[goal]]
figure = "die_area_um2"
min = 9500.0
max = 9700.0

# Channel group partition, 900 MHz speed grade: limits from the specification.
# As the 800 MHz grade, with the core clock at 900 MHz and its setup
# uncertainty at 3% of the new period.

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
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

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

# one complex sample per core cycle for four channels: 225 MS/s a channel
[[goal]]
figure = "bench_channel_rate_msps"
min = 225.0

# The released partition's outline: the speed grade keeps the footprint
[[goal]]
figure = "die_area_um2"
min = 9500.0
max = 9700.0

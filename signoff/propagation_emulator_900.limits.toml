# Propagation emulator top level, 900 MHz speed grade: limits from the
# specification. As the 800 MHz grade, with the core clock at 900 MHz, its
# setup uncertainty at 3% of the new period, and the west and east port
# budgets at the same share of the core period as at 800 MHz (40%, 54.4% and
# 50%). The register port keeps its 4.5 ns on the 100 MHz register clock.

kind = "block"
kit = "asap7"

# planned 12,000 cells
cells = 24000

[limits]
# share of the 3% static drop per rail; each partition takes 0.9
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.090

# Clocks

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

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# West edge

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 0.604]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# East edge

[[timing.port]]
name = "band_*"
modes = ["func"]
output_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# South edge, register port on clk_reg

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Goals

# one complex sample per core cycle for each channel: 225 MS/s
[[goal]]
figure = "bench_channel_rate_msps"
min = 225.0

# The same latency in cycles as the 800 MHz grade: 32 cycles with one allpass
# section, four more for each added one
[[goal]]
figure = "latency_headroom_cycles"
value = "28 + 4 * bench_allpass_sections - bench_latency_cycles"
min = 0

# The released die: the speed grade keeps the footprint
[[goal]]
figure = "die_area_um2"
min = 117000.0
max = 120000.0

# Propagation emulator top level: limits from the specification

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
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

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
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# East edge

[[timing.port]]
name = "band_*"
modes = ["func"]
output_ns = [0.0, 0.625]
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

[[goal]]
figure = "bench_channel_rate_msps"
min = 200.0

# 32 cycles with one allpass section, four more for each added one
[[goal]]
figure = "latency_headroom_cycles"
value = "28 + 4 * bench_allpass_sections - bench_latency_cycles"
min = 0

# Outline that follows from the partition's: eight partitions and the hub
# slot in a 3 by 3 grid, channels of at most 12 um, about 472 x 251 um of die
[[goal]]
figure = "die_area_um2"
min = 117000.0
max = 120000.0

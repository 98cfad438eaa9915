# Sixteen-channel derivative of the propagation emulator, top level: limits
# from the specification. Four channel_group partitions of release 1.2 under
# a new top with four lanes; clocks, modes, port budgets, derates,
# transitions, layers and the drop split are those of the 32-channel top.

kind = "block"
kit = "asap7"

# planned 9,000 cells: the 32-channel top's 16,171 own cells halved class by
# class (clock buffers, flops, logic, hold cells, repeaters), with the
# register port, epoch timer and resets whole, and about 60 spare modules
cells = 18000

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

# Outline that follows from the partition's: four partitions in a 2 by 2
# grid at the 32-channel top's pitches (147.456 x 80.064 um), its 20.16 um
# west and south strips, a channel of about 10 um and a hub column of about
# 20 to 45 um east of the grid: about 335 to 360 x 170 um of die
[[goal]]
figure = "die_area_um2"
max = 62000.0

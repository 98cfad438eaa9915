# Propagation emulator top level, release 1.1: the band saturation flags as
# an ECO on the routed release 1.0 top
include = "signoff/propagation_emulator.limits.toml"
name = "propagation_emulator_eco1"
design = "designs/propagation_emulator_eco1.json"
patience = 4

[files]
synth = "build/propagation_emulator_eco1/synth/synth.v"
def = "build/propagation_emulator_eco1/final/final.def"
gds = "build/propagation_emulator_eco1/final/final.gds"

# The ports, pin shapes, pin order and outline of release 1.0 stay, and so do
# the places of its cells and its clock tree, but for the new flops' clock
# pins on the leaf nets nearest to them.
[frozen]
start = "build/propagation_emulator/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_band_combiner.east_clipped*", "u_band_combiner.saturated*"]
reason = "netlist and logic are left out because the ECO changes the function (six new flops, the STATUS read and clear logic and the ID constant); base_layers is left out because the new cells and their wires use every layer from the cells up. The new flops join existing clock leaf nets, so they are excepted from the clock tree"

# Goals of the ECO on the frozen figures
# The change itself is 44 cells. Repair of setup, hold and slew on the new
# nets adds buffers, mostly on the read and clear paths across the die
# between the hub and the register port, so up to 150 cells may come.
# Release cells stay where they are: none is removed or moved. The nets
# routed again are the new and changed nets and their repair buffers' nets.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# Faults of the new logic, each planted in the patched copy of the sources
[[fault]]
name = "eco_flag_never_sets"
build = "patch -s -p1 -d build/propagation_emulator_eco1/source < tests/faults/eco_flag_never_sets.patch"
fails = "bench"

[[fault]]
name = "eco_flag_never_clears"
build = "patch -s -p1 -d build/propagation_emulator_eco1/source < tests/faults/eco_flag_never_clears.patch"
fails = "bench"

[[fault]]
name = "eco_flag_clears_on_zero"
build = "patch -s -p1 -d build/propagation_emulator_eco1/source < tests/faults/eco_flag_clears_on_zero.patch"
fails = "bench"

[[fault]]
name = "eco_collision_clear_wins"
build = "patch -s -p1 -d build/propagation_emulator_eco1/source < tests/faults/eco_collision_clear_wins.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/propagation_emulator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/propagation_emulator.shift.sdc"]

[[macro]]
name = "channel_group"
lef = "build/channel_group/views/channel_group.lef"
gds = "build/channel_group/final/final.gds"
lib = { slow = "build/channel_group/views/channel_group_slow.lib", fast = "build/channel_group/views/channel_group_fast.lib", typical = "build/channel_group/views/channel_group_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again along the clock tree; scan_en, which only the scan flops' SE pins read besides the RTL's clock gates, is held off for the functional comparison, and test_mode stays free because its bypass of the reset synchronizers is RTL logic"

# Port budgets beyond the locked ones: drivers and loads everywhere, the
# scan mode, and the scan and reset pins
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "epoch_strobe"
modes = ["shift"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "band_*"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so the two low address bits select nothing"

# Bump feed points, written by flow/propagation_emulator/bumps.tcl: 11 x 6 at 40.0 um, 33 VDD and 33 VSS, 16.0 um pads
[power]
sources.VDD = [
  ["M9", 41.200, 33.200],
  ["M9", 41.200, 25.200],
  ["M9", 33.200, 33.200],
  ["M9", 33.200, 25.200],
  ["M9", 41.200, 113.200],
  ["M9", 41.200, 105.200],
  ["M9", 33.200, 113.200],
  ["M9", 33.200, 105.200],
  ["M9", 41.200, 193.200],
  ["M9", 41.200, 185.200],
  ["M9", 33.200, 193.200],
  ["M9", 33.200, 185.200],
  ["M9", 81.200, 73.200],
  ["M9", 81.200, 65.200],
  ["M9", 73.200, 73.200],
  ["M9", 73.200, 65.200],
  ["M9", 81.200, 153.200],
  ["M9", 81.200, 145.200],
  ["M9", 73.200, 153.200],
  ["M9", 73.200, 145.200],
  ["M9", 81.200, 233.200],
  ["M9", 81.200, 225.200],
  ["M9", 73.200, 233.200],
  ["M9", 73.200, 225.200],
  ["M9", 121.200, 33.200],
  ["M9", 121.200, 25.200],
  ["M9", 113.200, 33.200],
  ["M9", 113.200, 25.200],
  ["M9", 121.200, 113.200],
  ["M9", 121.200, 105.200],
  ["M9", 113.200, 113.200],
  ["M9", 113.200, 105.200],
  ["M9", 121.200, 193.200],
  ["M9", 121.200, 185.200],
  ["M9", 113.200, 193.200],
  ["M9", 113.200, 185.200],
  ["M9", 161.200, 73.200],
  ["M9", 161.200, 65.200],
  ["M9", 153.200, 73.200],
  ["M9", 153.200, 65.200],
  ["M9", 161.200, 153.200],
  ["M9", 161.200, 145.200],
  ["M9", 153.200, 153.200],
  ["M9", 153.200, 145.200],
  ["M9", 161.200, 233.200],
  ["M9", 161.200, 225.200],
  ["M9", 153.200, 233.200],
  ["M9", 153.200, 225.200],
  ["M9", 201.200, 33.200],
  ["M9", 201.200, 25.200],
  ["M9", 193.200, 33.200],
  ["M9", 193.200, 25.200],
  ["M9", 201.200, 113.200],
  ["M9", 201.200, 105.200],
  ["M9", 193.200, 113.200],
  ["M9", 193.200, 105.200],
  ["M9", 201.200, 193.200],
  ["M9", 201.200, 185.200],
  ["M9", 193.200, 193.200],
  ["M9", 193.200, 185.200],
  ["M9", 241.200, 73.200],
  ["M9", 241.200, 65.200],
  ["M9", 233.200, 73.200],
  ["M9", 233.200, 65.200],
  ["M9", 241.200, 153.200],
  ["M9", 241.200, 145.200],
  ["M9", 233.200, 153.200],
  ["M9", 233.200, 145.200],
  ["M9", 241.200, 233.200],
  ["M9", 241.200, 225.200],
  ["M9", 233.200, 233.200],
  ["M9", 233.200, 225.200],
  ["M9", 281.200, 33.200],
  ["M9", 281.200, 25.200],
  ["M9", 273.200, 33.200],
  ["M9", 273.200, 25.200],
  ["M9", 281.200, 113.200],
  ["M9", 281.200, 105.200],
  ["M9", 273.200, 113.200],
  ["M9", 273.200, 105.200],
  ["M9", 281.200, 193.200],
  ["M9", 281.200, 185.200],
  ["M9", 273.200, 193.200],
  ["M9", 273.200, 185.200],
  ["M9", 321.200, 73.200],
  ["M9", 321.200, 65.200],
  ["M9", 313.200, 73.200],
  ["M9", 313.200, 65.200],
  ["M9", 321.200, 153.200],
  ["M9", 321.200, 145.200],
  ["M9", 313.200, 153.200],
  ["M9", 313.200, 145.200],
  ["M9", 321.200, 233.200],
  ["M9", 321.200, 225.200],
  ["M9", 313.200, 233.200],
  ["M9", 313.200, 225.200],
  ["M9", 361.200, 33.200],
  ["M9", 361.200, 25.200],
  ["M9", 353.200, 33.200],
  ["M9", 353.200, 25.200],
  ["M9", 361.200, 113.200],
  ["M9", 361.200, 105.200],
  ["M9", 353.200, 113.200],
  ["M9", 353.200, 105.200],
  ["M9", 361.200, 193.200],
  ["M9", 361.200, 185.200],
  ["M9", 353.200, 193.200],
  ["M9", 353.200, 185.200],
  ["M9", 401.200, 73.200],
  ["M9", 401.200, 65.200],
  ["M9", 393.200, 73.200],
  ["M9", 393.200, 65.200],
  ["M9", 401.200, 153.200],
  ["M9", 401.200, 145.200],
  ["M9", 393.200, 153.200],
  ["M9", 393.200, 145.200],
  ["M9", 401.200, 233.200],
  ["M9", 401.200, 225.200],
  ["M9", 393.200, 233.200],
  ["M9", 393.200, 225.200],
  ["M9", 441.200, 33.200],
  ["M9", 441.200, 25.200],
  ["M9", 433.200, 33.200],
  ["M9", 433.200, 25.200],
  ["M9", 441.200, 113.200],
  ["M9", 441.200, 105.200],
  ["M9", 433.200, 113.200],
  ["M9", 433.200, 105.200],
  ["M9", 441.200, 193.200],
  ["M9", 441.200, 185.200],
  ["M9", 433.200, 193.200],
  ["M9", 433.200, 185.200],
]
sources.VSS = [
  ["M9", 37.200, 69.200],
  ["M9", 37.200, 61.200],
  ["M9", 29.200, 69.200],
  ["M9", 29.200, 61.200],
  ["M9", 37.200, 149.200],
  ["M9", 37.200, 141.200],
  ["M9", 29.200, 149.200],
  ["M9", 29.200, 141.200],
  ["M9", 37.200, 229.200],
  ["M9", 37.200, 221.200],
  ["M9", 29.200, 229.200],
  ["M9", 29.200, 221.200],
  ["M9", 77.200, 29.200],
  ["M9", 77.200, 21.200],
  ["M9", 69.200, 29.200],
  ["M9", 69.200, 21.200],
  ["M9", 77.200, 109.200],
  ["M9", 77.200, 101.200],
  ["M9", 69.200, 109.200],
  ["M9", 69.200, 101.200],
  ["M9", 77.200, 189.200],
  ["M9", 77.200, 181.200],
  ["M9", 69.200, 189.200],
  ["M9", 69.200, 181.200],
  ["M9", 117.200, 69.200],
  ["M9", 117.200, 61.200],
  ["M9", 109.200, 69.200],
  ["M9", 109.200, 61.200],
  ["M9", 117.200, 149.200],
  ["M9", 117.200, 141.200],
  ["M9", 109.200, 149.200],
  ["M9", 109.200, 141.200],
  ["M9", 117.200, 229.200],
  ["M9", 117.200, 221.200],
  ["M9", 109.200, 229.200],
  ["M9", 109.200, 221.200],
  ["M9", 157.200, 29.200],
  ["M9", 157.200, 21.200],
  ["M9", 149.200, 29.200],
  ["M9", 149.200, 21.200],
  ["M9", 157.200, 109.200],
  ["M9", 157.200, 101.200],
  ["M9", 149.200, 109.200],
  ["M9", 149.200, 101.200],
  ["M9", 157.200, 189.200],
  ["M9", 157.200, 181.200],
  ["M9", 149.200, 189.200],
  ["M9", 149.200, 181.200],
  ["M9", 197.200, 69.200],
  ["M9", 197.200, 61.200],
  ["M9", 189.200, 69.200],
  ["M9", 189.200, 61.200],
  ["M9", 197.200, 149.200],
  ["M9", 197.200, 141.200],
  ["M9", 189.200, 149.200],
  ["M9", 189.200, 141.200],
  ["M9", 197.200, 229.200],
  ["M9", 197.200, 221.200],
  ["M9", 189.200, 229.200],
  ["M9", 189.200, 221.200],
  ["M9", 237.200, 29.200],
  ["M9", 237.200, 21.200],
  ["M9", 229.200, 29.200],
  ["M9", 229.200, 21.200],
  ["M9", 237.200, 109.200],
  ["M9", 237.200, 101.200],
  ["M9", 229.200, 109.200],
  ["M9", 229.200, 101.200],
  ["M9", 237.200, 189.200],
  ["M9", 237.200, 181.200],
  ["M9", 229.200, 189.200],
  ["M9", 229.200, 181.200],
  ["M9", 277.200, 69.200],
  ["M9", 277.200, 61.200],
  ["M9", 269.200, 69.200],
  ["M9", 269.200, 61.200],
  ["M9", 277.200, 149.200],
  ["M9", 277.200, 141.200],
  ["M9", 269.200, 149.200],
  ["M9", 269.200, 141.200],
  ["M9", 277.200, 229.200],
  ["M9", 277.200, 221.200],
  ["M9", 269.200, 229.200],
  ["M9", 269.200, 221.200],
  ["M9", 317.200, 29.200],
  ["M9", 317.200, 21.200],
  ["M9", 309.200, 29.200],
  ["M9", 309.200, 21.200],
  ["M9", 317.200, 109.200],
  ["M9", 317.200, 101.200],
  ["M9", 309.200, 109.200],
  ["M9", 309.200, 101.200],
  ["M9", 317.200, 189.200],
  ["M9", 317.200, 181.200],
  ["M9", 309.200, 189.200],
  ["M9", 309.200, 181.200],
  ["M9", 357.200, 69.200],
  ["M9", 357.200, 61.200],
  ["M9", 349.200, 69.200],
  ["M9", 349.200, 61.200],
  ["M9", 357.200, 149.200],
  ["M9", 357.200, 141.200],
  ["M9", 349.200, 149.200],
  ["M9", 349.200, 141.200],
  ["M9", 357.200, 229.200],
  ["M9", 357.200, 221.200],
  ["M9", 349.200, 229.200],
  ["M9", 349.200, 221.200],
  ["M9", 397.200, 29.200],
  ["M9", 397.200, 21.200],
  ["M9", 389.200, 29.200],
  ["M9", 389.200, 21.200],
  ["M9", 397.200, 109.200],
  ["M9", 397.200, 101.200],
  ["M9", 389.200, 109.200],
  ["M9", 389.200, 101.200],
  ["M9", 397.200, 189.200],
  ["M9", 397.200, 181.200],
  ["M9", 389.200, 189.200],
  ["M9", 389.200, 181.200],
  ["M9", 437.200, 69.200],
  ["M9", 437.200, 61.200],
  ["M9", 429.200, 69.200],
  ["M9", 429.200, 61.200],
  ["M9", 437.200, 149.200],
  ["M9", 437.200, 141.200],
  ["M9", 429.200, 149.200],
  ["M9", 429.200, 141.200],
  ["M9", 437.200, 229.200],
  ["M9", 437.200, 221.200],
  ["M9", 429.200, 229.200],
  ["M9", 429.200, 221.200],
]

# Crossings between the register port's two clocks

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.pending", "u_register_port.core_done", "u_core_reset.reset_logic_n"]
stages = 3
reason = "the four-phase request into clk_core, its done flag back into clk_reg, and the core's reset state into clk_reg, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_wdata", "u_register_port.hold_addr", "u_register_port.hold_write", "u_register_port.core_rdata"]
reason = "access fields held stable in clk_reg while the request is high, and read data held in clk_core while done is high; each is taken only once the synchronized request or done flag has arrived"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset.stage", "u_register_port.u_reg_reset.stage", "u_register_port.u_reg_reset_core.stage"]
reason = "each reset pin reaches only the asynchronous clears of its three-stage reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.reset_logic_n"]
reason = "the register after the core reset synchronizer takes the asserting edge, which arrives through the last stage's asynchronous clear, into clk_core; the 40 ns minimum core reset spans 32 clk_core cycles, so even when the capture resolves one cycle late the core logic and the group reset pipeline see at least 31 cycles of reset before the synchronizer's three release cycles, and every register they reset is cleared by one"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_register_port.u_reg_reset.reset_logic_n"]
reason = "the registers after the two register reset synchronizers take the asserting edge, which arrives through each last stage's asynchronous clear, into clk_reg and clk_core; the crossing check finds this crossing into the clk_reg register alone in this mode, and the shift entries list both. On clk_reg the 40 ns minimum register reset spans four cycles, three when the capture resolves late, and the synchronizer adds three release cycles, so pending and ack_held, the only state the register reset clears on that side, see at least six cycles of a reset that clears them in one. On clk_core it spans 32 cycles, so the core half of the handshake sees at least 31 cycles of reset plus three release cycles (about 42 ns), longer than the 24 ns in which the cleared request level passes the clk_reg flop and the three-stage request synchronizer"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset.stage", "u_register_port.u_reg_reset.stage", "u_register_port.u_reg_reset_core.stage"]
reason = "each reset pin reaches only the asynchronous clears of its three-stage reset synchronizers, whose outputs test_mode bypasses in this mode"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n"]
to = ["u_core_reset.reset_logic_n"]
reason = "in shift mode test_mode takes the core reset pin past its synchronizer to the register behind it, and the tester holds both reset pins inactive through every load, unload and capture, as the scan shift simulation does, so no edge of the pin meets the clock in this mode"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_reg_n"]
to = ["u_register_port.u_reg_reset.reset_logic_n", "u_register_port.u_reg_reset_core.reset_logic_n"]
reason = "in shift mode test_mode takes the register reset pin past its two synchronizers to the registers behind them, and the tester holds both reset pins inactive through every load, unload and capture, as the scan shift simulation does, so no edge of the pin meets a clock in this mode"

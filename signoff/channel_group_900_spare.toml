# Channel group partition, spare base of the 900 MHz grade (release 1.4)
include = "signoff/channel_group_900.limits.toml"
name = "channel_group_900_spare"
design = "designs/channel_group_900.json"

[files]
synth = "build/channel_group_900/synth/synth.v"
def = "build/channel_group_900_spare/final/final.def"
gds = "build/channel_group_900_spare/final/final.gds"

# The spare base keeps the release 1.3 partition's ports, pin shapes, pin
# order and outline, so that the top keeps its floorplan.
[frozen]
start = "build/channel_group_900/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "logic, placement and clock_tree are left out because the spare base is placed and clocked again with its spare modules; equiv compares its netlist with the grade's sources and rtl the final netlist"

# Power at TT on the workload, no higher than release 1.0's 23.9 mW, for
# which the chip's supply and drop were planned
[[goal]]
figure = "power_mw"
max = 23.9

# Faults of the configuration slave's decode, registered a cycle ahead of the
# request, and of the macro clock gates of release 1.2, each planted in the
# grade's copy of the sources
[[fault]]
name = "sg_decode_swapped"
build = "patch -s -p1 -d build/speed_900/source < tests/faults/sg_decode_swapped.patch"
fails = "bench"

[[fault]]
name = "sg_write_flag_dropped"
build = "patch -s -p1 -d build/speed_900/source < tests/faults/sg_write_flag_dropped.patch"
fails = "bench"

[[fault]]
name = "lp_write_gate_closed"
build = "patch -s -p1 -d build/speed_900/source < tests/faults/lp_write_gate_closed.patch"
fails = "bench"

[[fault]]
name = "lp_write_gate_open"
build = "patch -s -p1 -d build/speed_900/source < tests/faults/lp_write_gate_open.patch"
fails = "bench"

[[fault]]
name = "lp_record_gate_open"
build = "patch -s -p1 -d build/speed_900/source < tests/faults/lp_record_gate_open.patch"
fails = "bench"

[[fault]]
name = "lp_record_gate_on_write"
build = "patch -s -p1 -d build/speed_900/source < tests/faults/lp_record_gate_on_write.patch"
fails = "bench"

# The testbench's reset sweep stepped by the core period: the testbench
# steps it by 1.25 ns, which at 1.111 ns skips core cycles 17 and 26 of a
# register transfer
[[extra_bench]]
top = "reset_sweep_tb"
files = ["build/speed_900/source/rtl/synchronizer.sv", "build/speed_900/source/rtl/reset_synchronizer.sv", "build/speed_900/source/rtl/input_spine.sv", "build/speed_900/source/rtl/epoch_timer.sv", "build/speed_900/source/rtl/register_port.sv", "build/speed_900/source/rtl/band_combiner.sv", "build/speed_900/source/rtl/propagation_emulator.sv", "build/speed_900/source/model/propagation_model.sv", "build/speed_900/source/tb/reset_sweep_tb.sv"]
plusargs = ["+test=reset_sweep"]

[[mode]]
name = "func"
sdc = ["constraints/speed_900/channel_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/speed_900/channel_group.shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again along the clock tree"

# Port budgets, derived in the functional SDC from the top's registers
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_epoch"
input_ns = [0.0, 0.250]

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.725]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.875]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration bus carries byte offsets of 32-bit registers, so the two low address bits select nothing"

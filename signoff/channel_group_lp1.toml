# Channel group partition, release 1.2: power and area recovery at the
# frozen abstract of release 1.0
include = "signoff/channel_group.limits.toml"
name = "channel_group_lp1"
design = "designs/channel_group_lp1.json"

[files]
synth = "build/channel_group_lp1/synth/synth.v"
def = "build/channel_group_lp1/final/final.def"
gds = "build/channel_group_lp1/final/final.gds"

# Ports, pin shapes, pin order and outline of the release 1.0 partition stay,
# so that the release 1.1 top takes the new partition unchanged.
[frozen]
start = "build/channel_group/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "logic is left out because the partition's RTL gains three clock gates on the macro clocks (power breakdown of release 1.0, macro lines), so the netlist is synthesized again; equiv compares it with the new RTL and rtl the final netlist. placement and clock_tree are left out because the partition is placed and its tree built again"

# Goals of the recovery, from the power breakdown of release 1.0
# Power at most 10% under release 1.0's 23.9 mW, and logic cells within the
# planned 26,000 (design specification, "Size").
[[goal]]
figure = "power_mw"
max = 21.5

[[goal]]
figure = "placed_cells"
max = 26000

# The cells' own power, apart from the macros' view energy and fixed adders,
# no higher than release 1.0's 9.16 mW, so that the macro clock gates do not
# hide a loss in the logic
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.16

# Faults of the macro clock gates, each planted in the patched copy of the
# sources. A gate held open is seen only by the wrappers' clock assertions,
# since the memories ignore an edge without their enable.
[[fault]]
name = "lp_write_gate_closed"
build = "patch -s -p1 -d build/channel_group_lp1/source < tests/faults/lp_write_gate_closed.patch"
fails = "bench"

[[fault]]
name = "lp_write_gate_open"
build = "patch -s -p1 -d build/channel_group_lp1/source < tests/faults/lp_write_gate_open.patch"
fails = "bench"

[[fault]]
name = "lp_record_gate_open"
build = "patch -s -p1 -d build/channel_group_lp1/source < tests/faults/lp_record_gate_open.patch"
fails = "bench"

[[fault]]
name = "lp_record_gate_on_write"
build = "patch -s -p1 -d build/channel_group_lp1/source < tests/faults/lp_record_gate_on_write.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/channel_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_group.shift.sdc"]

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
input_ns = [0.0, 0.650]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration bus carries byte offsets of 32-bit registers, so the two low address bits select nothing"

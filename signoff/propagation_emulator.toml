# Propagation emulator top level: implementation settings
include = "signoff/propagation_emulator.limits.toml"
design = "designs/propagation_emulator.json"
patience = 4

[files]
synth = "build/propagation_emulator/synth/synth.v"
def = "build/propagation_emulator/final/final.def"
gds = "build/propagation_emulator/final/final.gds"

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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

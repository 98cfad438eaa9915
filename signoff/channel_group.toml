# Channel group partition: implementation settings
include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/channel_group/synth/synth.v"
def = "build/channel_group/final/final.def"
gds = "build/channel_group/final/final.gds"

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

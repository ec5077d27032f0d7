include = "signoff/grebe_lzw.limits.toml"
design = "designs/grebe_lzw.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grebe_lzw.func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/grebe_lzw.lanes_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/grebe_lzw.scan_shift.sdc"]

# stream budgets in shift mode as in the functional modes
[[timing.port]]
name = "s_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets and scan ports
[[timing.port]]
name = "*"
input_pct = [0, 4]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/flow/views/fakeram_256x64.lib", typical = "build/flow/views/fakeram_256x64.lib", fast = "build/flow/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "lzw_lane"
lef = "build/lane/views/lzw_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/lzw_lane_ss.lib", typical = "build/lane/views/lzw_lane_tt.lib", fast = "build/lane/views/lzw_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained by location after placement"

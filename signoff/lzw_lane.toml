include = "signoff/lzw_lane.limits.toml"
design = "designs/lzw_lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzw_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lzw_lane.scan_shift.sdc"]

# the top registers both trunks beside the lane pins, so every lane port keeps 70% of the period inside
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/flow/views/fakeram_256x64.lib", typical = "build/flow/views/fakeram_256x64.lib", fast = "build/flow/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

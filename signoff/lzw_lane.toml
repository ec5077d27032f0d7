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

# The clock gate check binds into the kit's clock gate cell, which the design's own bench may not reach. It
# catches a gated clock that rises between rising edges of clk and ring_clk, such as a gate's inverted clock
# pin, which no port shows. Its file list follows the bench's in designs/lzw_lane.json.
[[extra_bench]]
top = "grebe_lzw_tb"
files = ["rtl/top/grebe_bist_control.sv", "rtl/top/grebe_clamp.sv", "rtl/top/grebe_collector.sv", "rtl/top/grebe_distributor.sv", "rtl/top/grebe_lane_control.sv", "rtl/top/grebe_lzw.sv", "rtl/top/grebe_ring.sv", "rtl/top/grebe_revision.sv", "rtl/top/grebe_ring_bridge.sv", "tb/grebe_tb_pkg.sv", "tb/grebe_tb_traffic_pkg.sv", "tb/grebe_tb_axis_check.sv", "tb/grebe_tb_ring_check.sv", "tb/grebe_lzw_tb.sv", "tb/grebe_tb_clock_gate_check.sv"]
plusargs = ["+test=short"]

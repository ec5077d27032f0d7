kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# outline frozen at RTL freeze: 228.744 x 116.640 um, 53% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 26700

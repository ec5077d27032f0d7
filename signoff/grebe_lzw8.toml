include = "signoff/grebe_lzw8.limits.toml"
design = "designs/grebe_lzw8.json"

# eight routed lanes inside the top's GDS and netlist take the checks' tools three times their usual time
patience = 3

[vars]
lane_views = "build/lane/routed_views"
# the layout signed off
layout = "build/top8"

[files]
synth = "build/top8/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# the routed lane's hand-off views; CI's early run takes the placed lane's with -D lane_views=build/lane/views
[[macro]]
name = "lzw_lane"
lef = "$lane_views/lzw_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$lane_views/lzw_lane_ss.lib", typical = "$lane_views/lzw_lane_tt.lib", fast = "$lane_views/lzw_lane_ff.lib" }

# register ring and clk: levels and toggles through two-flop synchronizers, and one held status word
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.isolation_off", "u_ring.lane_run", "u_ring_bridge.ring_command_open", "u_ring_bridge.ring_command_toggle", "u_ring_bridge.ring_request", "u_ring_bridge.clk_acknowledge"]
reason = "each lane's isolation and run levels, the BIST start and clear toggles with their open flag, and the status request and acknowledge toggles, each through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.clk_status"]
to = ["u_ring_bridge.ring_status"]
reason = "the status word has no reset and is loaded in the clk domain only as the acknowledge toggles; ring_clk takes it only once the toggle has passed its synchronizer, and the clk side loads it again only after the request that ring_clk sends as it takes the word has passed its own"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained by location after placement"

# Static drop is fed at the bumps: 50 um apart from (25, 25) um, VDD_LZ and VSS over the lane column, VDD and
# VSS elsewhere, each fed at points 2 um apart on the M9 strap of its net under its 16 um pad. The lists
# below are written by flow/top/bump_sources.py from the power grid's DEF.
[power]
sources.VDD = [
  ["M9", 19.4, 17.0],
  ["M9", 19.4, 19.0],
  ["M9", 19.4, 21.0],
  ["M9", 19.4, 23.0],
  ["M9", 19.4, 25.0],
  ["M9", 19.4, 27.0],
  ["M9", 19.4, 29.0],
  ["M9", 19.4, 31.0],
  ["M9", 19.4, 33.0],
  ["M9", 19.4, 117.0],
  ["M9", 19.4, 119.0],
  ["M9", 19.4, 121.0],
  ["M9", 19.4, 123.0],
  ["M9", 19.4, 125.0],
  ["M9", 19.4, 127.0],
  ["M9", 19.4, 129.0],
  ["M9", 19.4, 131.0],
  ["M9", 19.4, 133.0],
  ["M9", 19.4, 217.0],
  ["M9", 19.4, 219.0],
  ["M9", 19.4, 221.0],
  ["M9", 19.4, 223.0],
  ["M9", 19.4, 225.0],
  ["M9", 19.4, 227.0],
  ["M9", 19.4, 229.0],
  ["M9", 19.4, 231.0],
  ["M9", 19.4, 233.0],
  ["M9", 19.4, 317.0],
  ["M9", 19.4, 319.0],
  ["M9", 19.4, 321.0],
  ["M9", 19.4, 323.0],
  ["M9", 19.4, 325.0],
  ["M9", 19.4, 327.0],
  ["M9", 19.4, 329.0],
  ["M9", 19.4, 331.0],
  ["M9", 19.4, 333.0],
  ["M9", 19.4, 417.0],
  ["M9", 19.4, 419.0],
  ["M9", 19.4, 421.0],
  ["M9", 19.4, 423.0],
  ["M9", 19.4, 425.0],
  ["M9", 19.4, 427.0],
  ["M9", 19.4, 429.0],
  ["M9", 19.4, 431.0],
  ["M9", 19.4, 433.0],
  ["M9", 19.4, 517.0],
  ["M9", 19.4, 519.0],
  ["M9", 19.4, 521.0],
  ["M9", 19.4, 523.0],
  ["M9", 19.4, 525.0],
  ["M9", 19.4, 527.0],
  ["M9", 19.4, 529.0],
  ["M9", 19.4, 531.0],
  ["M9", 19.4, 533.0],
  ["M9", 19.4, 617.0],
  ["M9", 19.4, 619.0],
  ["M9", 19.4, 621.0],
  ["M9", 19.4, 623.0],
  ["M9", 19.4, 625.0],
  ["M9", 19.4, 627.0],
  ["M9", 19.4, 629.0],
  ["M9", 19.4, 631.0],
  ["M9", 19.4, 633.0],
  ["M9", 19.4, 717.0],
  ["M9", 19.4, 719.0],
  ["M9", 19.4, 721.0],
  ["M9", 19.4, 723.0],
  ["M9", 19.4, 725.0],
  ["M9", 19.4, 727.0],
  ["M9", 19.4, 729.0],
  ["M9", 19.4, 731.0],
  ["M9", 19.4, 733.0],
  ["M9", 19.4, 817.0],
  ["M9", 19.4, 819.0],
  ["M9", 19.4, 821.0],
  ["M9", 19.4, 823.0],
  ["M9", 19.4, 825.0],
  ["M9", 19.4, 827.0],
  ["M9", 19.4, 829.0],
  ["M9", 19.4, 831.0],
  ["M9", 19.4, 833.0],
  ["M9", 19.4, 917.0],
  ["M9", 19.4, 919.0],
  ["M9", 19.4, 921.0],
  ["M9", 19.4, 923.0],
  ["M9", 19.4, 925.0],
  ["M9", 19.4, 927.0],
  ["M9", 19.4, 929.0],
  ["M9", 19.4, 931.0],
  ["M9", 19.4, 933.0],
  ["M9", 19.4, 1017.0],
  ["M9", 19.4, 1019.0],
  ["M9", 19.4, 1021.0],
  ["M9", 19.4, 1023.0],
  ["M9", 19.4, 1025.0],
  ["M9", 19.4, 1027.0],
  ["M9", 19.4, 1029.0],
  ["M9", 19.4, 1031.0],
  ["M9", 19.4, 1033.0],
  ["M9", 119.4, 1017.0],
  ["M9", 119.4, 1019.0],
  ["M9", 119.4, 1021.0],
  ["M9", 119.4, 1023.0],
  ["M9", 119.4, 1025.0],
  ["M9", 119.4, 1027.0],
  ["M9", 119.4, 1029.0],
  ["M9", 119.4, 1031.0],
  ["M9", 119.4, 1033.0],
  ["M9", 219.4, 1017.0],
  ["M9", 219.4, 1019.0],
  ["M9", 219.4, 1021.0],
  ["M9", 219.4, 1023.0],
  ["M9", 219.4, 1025.0],
  ["M9", 219.4, 1027.0],
  ["M9", 219.4, 1029.0],
  ["M9", 219.4, 1031.0],
  ["M9", 219.4, 1033.0],
  ["M9", 319.4, 17.0],
  ["M9", 319.4, 19.0],
  ["M9", 319.4, 21.0],
  ["M9", 319.4, 23.0],
  ["M9", 319.4, 25.0],
  ["M9", 319.4, 27.0],
  ["M9", 319.4, 29.0],
  ["M9", 319.4, 31.0],
  ["M9", 319.4, 33.0],
  ["M9", 319.4, 117.0],
  ["M9", 319.4, 119.0],
  ["M9", 319.4, 121.0],
  ["M9", 319.4, 123.0],
  ["M9", 319.4, 125.0],
  ["M9", 319.4, 127.0],
  ["M9", 319.4, 129.0],
  ["M9", 319.4, 131.0],
  ["M9", 319.4, 133.0],
  ["M9", 319.4, 217.0],
  ["M9", 319.4, 219.0],
  ["M9", 319.4, 221.0],
  ["M9", 319.4, 223.0],
  ["M9", 319.4, 225.0],
  ["M9", 319.4, 227.0],
  ["M9", 319.4, 229.0],
  ["M9", 319.4, 231.0],
  ["M9", 319.4, 233.0],
  ["M9", 319.4, 317.0],
  ["M9", 319.4, 319.0],
  ["M9", 319.4, 321.0],
  ["M9", 319.4, 323.0],
  ["M9", 319.4, 325.0],
  ["M9", 319.4, 327.0],
  ["M9", 319.4, 329.0],
  ["M9", 319.4, 331.0],
  ["M9", 319.4, 333.0],
  ["M9", 319.4, 417.0],
  ["M9", 319.4, 419.0],
  ["M9", 319.4, 421.0],
  ["M9", 319.4, 423.0],
  ["M9", 319.4, 425.0],
  ["M9", 319.4, 427.0],
  ["M9", 319.4, 429.0],
  ["M9", 319.4, 431.0],
  ["M9", 319.4, 433.0],
  ["M9", 319.4, 517.0],
  ["M9", 319.4, 519.0],
  ["M9", 319.4, 521.0],
  ["M9", 319.4, 523.0],
  ["M9", 319.4, 525.0],
  ["M9", 319.4, 527.0],
  ["M9", 319.4, 529.0],
  ["M9", 319.4, 531.0],
  ["M9", 319.4, 533.0],
  ["M9", 319.4, 617.0],
  ["M9", 319.4, 619.0],
  ["M9", 319.4, 621.0],
  ["M9", 319.4, 623.0],
  ["M9", 319.4, 625.0],
  ["M9", 319.4, 627.0],
  ["M9", 319.4, 629.0],
  ["M9", 319.4, 631.0],
  ["M9", 319.4, 633.0],
  ["M9", 319.4, 717.0],
  ["M9", 319.4, 719.0],
  ["M9", 319.4, 721.0],
  ["M9", 319.4, 723.0],
  ["M9", 319.4, 725.0],
  ["M9", 319.4, 727.0],
  ["M9", 319.4, 729.0],
  ["M9", 319.4, 731.0],
  ["M9", 319.4, 733.0],
  ["M9", 319.4, 817.0],
  ["M9", 319.4, 819.0],
  ["M9", 319.4, 821.0],
  ["M9", 319.4, 823.0],
  ["M9", 319.4, 825.0],
  ["M9", 319.4, 827.0],
  ["M9", 319.4, 829.0],
  ["M9", 319.4, 831.0],
  ["M9", 319.4, 833.0],
  ["M9", 319.4, 917.0],
  ["M9", 319.4, 919.0],
  ["M9", 319.4, 921.0],
  ["M9", 319.4, 923.0],
  ["M9", 319.4, 925.0],
  ["M9", 319.4, 927.0],
  ["M9", 319.4, 929.0],
  ["M9", 319.4, 931.0],
  ["M9", 319.4, 933.0],
  ["M9", 319.4, 1017.0],
  ["M9", 319.4, 1019.0],
  ["M9", 319.4, 1021.0],
  ["M9", 319.4, 1023.0],
  ["M9", 319.4, 1025.0],
  ["M9", 319.4, 1027.0],
  ["M9", 319.4, 1029.0],
  ["M9", 319.4, 1031.0],
  ["M9", 319.4, 1033.0],
]
sources.VDD_LZ = [
  ["M9", 69.4, 67.0],
  ["M9", 69.4, 69.0],
  ["M9", 69.4, 71.0],
  ["M9", 69.4, 73.0],
  ["M9", 69.4, 75.0],
  ["M9", 69.4, 77.0],
  ["M9", 69.4, 79.0],
  ["M9", 69.4, 81.0],
  ["M9", 69.4, 83.0],
  ["M9", 69.4, 167.0],
  ["M9", 69.4, 169.0],
  ["M9", 69.4, 171.0],
  ["M9", 69.4, 173.0],
  ["M9", 69.4, 175.0],
  ["M9", 69.4, 177.0],
  ["M9", 69.4, 179.0],
  ["M9", 69.4, 181.0],
  ["M9", 69.4, 183.0],
  ["M9", 69.4, 267.0],
  ["M9", 69.4, 269.0],
  ["M9", 69.4, 271.0],
  ["M9", 69.4, 273.0],
  ["M9", 69.4, 275.0],
  ["M9", 69.4, 277.0],
  ["M9", 69.4, 279.0],
  ["M9", 69.4, 281.0],
  ["M9", 69.4, 283.0],
  ["M9", 69.4, 367.0],
  ["M9", 69.4, 369.0],
  ["M9", 69.4, 371.0],
  ["M9", 69.4, 373.0],
  ["M9", 69.4, 375.0],
  ["M9", 69.4, 377.0],
  ["M9", 69.4, 379.0],
  ["M9", 69.4, 381.0],
  ["M9", 69.4, 383.0],
  ["M9", 69.4, 467.0],
  ["M9", 69.4, 469.0],
  ["M9", 69.4, 471.0],
  ["M9", 69.4, 473.0],
  ["M9", 69.4, 475.0],
  ["M9", 69.4, 477.0],
  ["M9", 69.4, 479.0],
  ["M9", 69.4, 481.0],
  ["M9", 69.4, 483.0],
  ["M9", 69.4, 567.0],
  ["M9", 69.4, 569.0],
  ["M9", 69.4, 571.0],
  ["M9", 69.4, 573.0],
  ["M9", 69.4, 575.0],
  ["M9", 69.4, 577.0],
  ["M9", 69.4, 579.0],
  ["M9", 69.4, 581.0],
  ["M9", 69.4, 583.0],
  ["M9", 69.4, 667.0],
  ["M9", 69.4, 669.0],
  ["M9", 69.4, 671.0],
  ["M9", 69.4, 673.0],
  ["M9", 69.4, 675.0],
  ["M9", 69.4, 677.0],
  ["M9", 69.4, 679.0],
  ["M9", 69.4, 681.0],
  ["M9", 69.4, 683.0],
  ["M9", 69.4, 767.0],
  ["M9", 69.4, 769.0],
  ["M9", 69.4, 771.0],
  ["M9", 69.4, 773.0],
  ["M9", 69.4, 775.0],
  ["M9", 69.4, 777.0],
  ["M9", 69.4, 779.0],
  ["M9", 69.4, 781.0],
  ["M9", 69.4, 783.0],
  ["M9", 69.4, 867.0],
  ["M9", 69.4, 869.0],
  ["M9", 69.4, 871.0],
  ["M9", 69.4, 873.0],
  ["M9", 69.4, 875.0],
  ["M9", 69.4, 877.0],
  ["M9", 69.4, 879.0],
  ["M9", 69.4, 881.0],
  ["M9", 69.4, 883.0],
  ["M9", 69.4, 967.0],
  ["M9", 69.4, 969.0],
  ["M9", 69.4, 971.0],
  ["M9", 69.4, 973.0],
  ["M9", 69.4, 975.0],
  ["M9", 69.4, 977.0],
  ["M9", 69.4, 979.0],
  ["M9", 69.4, 981.0],
  ["M9", 69.4, 983.0],
  ["M9", 119.4, 17.0],
  ["M9", 119.4, 19.0],
  ["M9", 119.4, 21.0],
  ["M9", 119.4, 23.0],
  ["M9", 119.4, 25.0],
  ["M9", 119.4, 27.0],
  ["M9", 119.4, 29.0],
  ["M9", 119.4, 31.0],
  ["M9", 119.4, 33.0],
  ["M9", 119.4, 117.0],
  ["M9", 119.4, 119.0],
  ["M9", 119.4, 121.0],
  ["M9", 119.4, 123.0],
  ["M9", 119.4, 125.0],
  ["M9", 119.4, 127.0],
  ["M9", 119.4, 129.0],
  ["M9", 119.4, 131.0],
  ["M9", 119.4, 133.0],
  ["M9", 119.4, 217.0],
  ["M9", 119.4, 219.0],
  ["M9", 119.4, 221.0],
  ["M9", 119.4, 223.0],
  ["M9", 119.4, 225.0],
  ["M9", 119.4, 227.0],
  ["M9", 119.4, 229.0],
  ["M9", 119.4, 231.0],
  ["M9", 119.4, 233.0],
  ["M9", 119.4, 317.0],
  ["M9", 119.4, 319.0],
  ["M9", 119.4, 321.0],
  ["M9", 119.4, 323.0],
  ["M9", 119.4, 325.0],
  ["M9", 119.4, 327.0],
  ["M9", 119.4, 329.0],
  ["M9", 119.4, 331.0],
  ["M9", 119.4, 333.0],
  ["M9", 119.4, 417.0],
  ["M9", 119.4, 419.0],
  ["M9", 119.4, 421.0],
  ["M9", 119.4, 423.0],
  ["M9", 119.4, 425.0],
  ["M9", 119.4, 427.0],
  ["M9", 119.4, 429.0],
  ["M9", 119.4, 431.0],
  ["M9", 119.4, 433.0],
  ["M9", 119.4, 517.0],
  ["M9", 119.4, 519.0],
  ["M9", 119.4, 521.0],
  ["M9", 119.4, 523.0],
  ["M9", 119.4, 525.0],
  ["M9", 119.4, 527.0],
  ["M9", 119.4, 529.0],
  ["M9", 119.4, 531.0],
  ["M9", 119.4, 533.0],
  ["M9", 119.4, 617.0],
  ["M9", 119.4, 619.0],
  ["M9", 119.4, 621.0],
  ["M9", 119.4, 623.0],
  ["M9", 119.4, 625.0],
  ["M9", 119.4, 627.0],
  ["M9", 119.4, 629.0],
  ["M9", 119.4, 631.0],
  ["M9", 119.4, 633.0],
  ["M9", 119.4, 717.0],
  ["M9", 119.4, 719.0],
  ["M9", 119.4, 721.0],
  ["M9", 119.4, 723.0],
  ["M9", 119.4, 725.0],
  ["M9", 119.4, 727.0],
  ["M9", 119.4, 729.0],
  ["M9", 119.4, 731.0],
  ["M9", 119.4, 733.0],
  ["M9", 119.4, 817.0],
  ["M9", 119.4, 819.0],
  ["M9", 119.4, 821.0],
  ["M9", 119.4, 823.0],
  ["M9", 119.4, 825.0],
  ["M9", 119.4, 827.0],
  ["M9", 119.4, 829.0],
  ["M9", 119.4, 831.0],
  ["M9", 119.4, 833.0],
  ["M9", 119.4, 917.0],
  ["M9", 119.4, 919.0],
  ["M9", 119.4, 921.0],
  ["M9", 119.4, 923.0],
  ["M9", 119.4, 925.0],
  ["M9", 119.4, 927.0],
  ["M9", 119.4, 929.0],
  ["M9", 119.4, 931.0],
  ["M9", 119.4, 933.0],
  ["M9", 169.4, 67.0],
  ["M9", 169.4, 69.0],
  ["M9", 169.4, 71.0],
  ["M9", 169.4, 73.0],
  ["M9", 169.4, 75.0],
  ["M9", 169.4, 77.0],
  ["M9", 169.4, 79.0],
  ["M9", 169.4, 81.0],
  ["M9", 169.4, 83.0],
  ["M9", 169.4, 167.0],
  ["M9", 169.4, 169.0],
  ["M9", 169.4, 171.0],
  ["M9", 169.4, 173.0],
  ["M9", 169.4, 175.0],
  ["M9", 169.4, 177.0],
  ["M9", 169.4, 179.0],
  ["M9", 169.4, 181.0],
  ["M9", 169.4, 183.0],
  ["M9", 169.4, 267.0],
  ["M9", 169.4, 269.0],
  ["M9", 169.4, 271.0],
  ["M9", 169.4, 273.0],
  ["M9", 169.4, 275.0],
  ["M9", 169.4, 277.0],
  ["M9", 169.4, 279.0],
  ["M9", 169.4, 281.0],
  ["M9", 169.4, 283.0],
  ["M9", 169.4, 367.0],
  ["M9", 169.4, 369.0],
  ["M9", 169.4, 371.0],
  ["M9", 169.4, 373.0],
  ["M9", 169.4, 375.0],
  ["M9", 169.4, 377.0],
  ["M9", 169.4, 379.0],
  ["M9", 169.4, 381.0],
  ["M9", 169.4, 383.0],
  ["M9", 169.4, 467.0],
  ["M9", 169.4, 469.0],
  ["M9", 169.4, 471.0],
  ["M9", 169.4, 473.0],
  ["M9", 169.4, 475.0],
  ["M9", 169.4, 477.0],
  ["M9", 169.4, 479.0],
  ["M9", 169.4, 481.0],
  ["M9", 169.4, 483.0],
  ["M9", 169.4, 567.0],
  ["M9", 169.4, 569.0],
  ["M9", 169.4, 571.0],
  ["M9", 169.4, 573.0],
  ["M9", 169.4, 575.0],
  ["M9", 169.4, 577.0],
  ["M9", 169.4, 579.0],
  ["M9", 169.4, 581.0],
  ["M9", 169.4, 583.0],
  ["M9", 169.4, 667.0],
  ["M9", 169.4, 669.0],
  ["M9", 169.4, 671.0],
  ["M9", 169.4, 673.0],
  ["M9", 169.4, 675.0],
  ["M9", 169.4, 677.0],
  ["M9", 169.4, 679.0],
  ["M9", 169.4, 681.0],
  ["M9", 169.4, 683.0],
  ["M9", 169.4, 767.0],
  ["M9", 169.4, 769.0],
  ["M9", 169.4, 771.0],
  ["M9", 169.4, 773.0],
  ["M9", 169.4, 775.0],
  ["M9", 169.4, 777.0],
  ["M9", 169.4, 779.0],
  ["M9", 169.4, 781.0],
  ["M9", 169.4, 783.0],
  ["M9", 169.4, 867.0],
  ["M9", 169.4, 869.0],
  ["M9", 169.4, 871.0],
  ["M9", 169.4, 873.0],
  ["M9", 169.4, 875.0],
  ["M9", 169.4, 877.0],
  ["M9", 169.4, 879.0],
  ["M9", 169.4, 881.0],
  ["M9", 169.4, 883.0],
  ["M9", 169.4, 967.0],
  ["M9", 169.4, 969.0],
  ["M9", 169.4, 971.0],
  ["M9", 169.4, 973.0],
  ["M9", 169.4, 975.0],
  ["M9", 169.4, 977.0],
  ["M9", 169.4, 979.0],
  ["M9", 169.4, 981.0],
  ["M9", 169.4, 983.0],
  ["M9", 219.4, 17.0],
  ["M9", 219.4, 19.0],
  ["M9", 219.4, 21.0],
  ["M9", 219.4, 23.0],
  ["M9", 219.4, 25.0],
  ["M9", 219.4, 27.0],
  ["M9", 219.4, 29.0],
  ["M9", 219.4, 31.0],
  ["M9", 219.4, 33.0],
  ["M9", 219.4, 117.0],
  ["M9", 219.4, 119.0],
  ["M9", 219.4, 121.0],
  ["M9", 219.4, 123.0],
  ["M9", 219.4, 125.0],
  ["M9", 219.4, 127.0],
  ["M9", 219.4, 129.0],
  ["M9", 219.4, 131.0],
  ["M9", 219.4, 133.0],
  ["M9", 219.4, 217.0],
  ["M9", 219.4, 219.0],
  ["M9", 219.4, 221.0],
  ["M9", 219.4, 223.0],
  ["M9", 219.4, 225.0],
  ["M9", 219.4, 227.0],
  ["M9", 219.4, 229.0],
  ["M9", 219.4, 231.0],
  ["M9", 219.4, 233.0],
  ["M9", 219.4, 317.0],
  ["M9", 219.4, 319.0],
  ["M9", 219.4, 321.0],
  ["M9", 219.4, 323.0],
  ["M9", 219.4, 325.0],
  ["M9", 219.4, 327.0],
  ["M9", 219.4, 329.0],
  ["M9", 219.4, 331.0],
  ["M9", 219.4, 333.0],
  ["M9", 219.4, 417.0],
  ["M9", 219.4, 419.0],
  ["M9", 219.4, 421.0],
  ["M9", 219.4, 423.0],
  ["M9", 219.4, 425.0],
  ["M9", 219.4, 427.0],
  ["M9", 219.4, 429.0],
  ["M9", 219.4, 431.0],
  ["M9", 219.4, 433.0],
  ["M9", 219.4, 517.0],
  ["M9", 219.4, 519.0],
  ["M9", 219.4, 521.0],
  ["M9", 219.4, 523.0],
  ["M9", 219.4, 525.0],
  ["M9", 219.4, 527.0],
  ["M9", 219.4, 529.0],
  ["M9", 219.4, 531.0],
  ["M9", 219.4, 533.0],
  ["M9", 219.4, 617.0],
  ["M9", 219.4, 619.0],
  ["M9", 219.4, 621.0],
  ["M9", 219.4, 623.0],
  ["M9", 219.4, 625.0],
  ["M9", 219.4, 627.0],
  ["M9", 219.4, 629.0],
  ["M9", 219.4, 631.0],
  ["M9", 219.4, 633.0],
  ["M9", 219.4, 717.0],
  ["M9", 219.4, 719.0],
  ["M9", 219.4, 721.0],
  ["M9", 219.4, 723.0],
  ["M9", 219.4, 725.0],
  ["M9", 219.4, 727.0],
  ["M9", 219.4, 729.0],
  ["M9", 219.4, 731.0],
  ["M9", 219.4, 733.0],
  ["M9", 219.4, 817.0],
  ["M9", 219.4, 819.0],
  ["M9", 219.4, 821.0],
  ["M9", 219.4, 823.0],
  ["M9", 219.4, 825.0],
  ["M9", 219.4, 827.0],
  ["M9", 219.4, 829.0],
  ["M9", 219.4, 831.0],
  ["M9", 219.4, 833.0],
  ["M9", 219.4, 917.0],
  ["M9", 219.4, 919.0],
  ["M9", 219.4, 921.0],
  ["M9", 219.4, 923.0],
  ["M9", 219.4, 925.0],
  ["M9", 219.4, 927.0],
  ["M9", 219.4, 929.0],
  ["M9", 219.4, 931.0],
  ["M9", 219.4, 933.0],
  ["M9", 269.4, 67.0],
  ["M9", 269.4, 69.0],
  ["M9", 269.4, 71.0],
  ["M9", 269.4, 73.0],
  ["M9", 269.4, 75.0],
  ["M9", 269.4, 77.0],
  ["M9", 269.4, 79.0],
  ["M9", 269.4, 81.0],
  ["M9", 269.4, 83.0],
  ["M9", 269.4, 167.0],
  ["M9", 269.4, 169.0],
  ["M9", 269.4, 171.0],
  ["M9", 269.4, 173.0],
  ["M9", 269.4, 175.0],
  ["M9", 269.4, 177.0],
  ["M9", 269.4, 179.0],
  ["M9", 269.4, 181.0],
  ["M9", 269.4, 183.0],
  ["M9", 269.4, 267.0],
  ["M9", 269.4, 269.0],
  ["M9", 269.4, 271.0],
  ["M9", 269.4, 273.0],
  ["M9", 269.4, 275.0],
  ["M9", 269.4, 277.0],
  ["M9", 269.4, 279.0],
  ["M9", 269.4, 281.0],
  ["M9", 269.4, 283.0],
  ["M9", 269.4, 367.0],
  ["M9", 269.4, 369.0],
  ["M9", 269.4, 371.0],
  ["M9", 269.4, 373.0],
  ["M9", 269.4, 375.0],
  ["M9", 269.4, 377.0],
  ["M9", 269.4, 379.0],
  ["M9", 269.4, 381.0],
  ["M9", 269.4, 383.0],
  ["M9", 269.4, 467.0],
  ["M9", 269.4, 469.0],
  ["M9", 269.4, 471.0],
  ["M9", 269.4, 473.0],
  ["M9", 269.4, 475.0],
  ["M9", 269.4, 477.0],
  ["M9", 269.4, 479.0],
  ["M9", 269.4, 481.0],
  ["M9", 269.4, 483.0],
  ["M9", 269.4, 567.0],
  ["M9", 269.4, 569.0],
  ["M9", 269.4, 571.0],
  ["M9", 269.4, 573.0],
  ["M9", 269.4, 575.0],
  ["M9", 269.4, 577.0],
  ["M9", 269.4, 579.0],
  ["M9", 269.4, 581.0],
  ["M9", 269.4, 583.0],
  ["M9", 269.4, 667.0],
  ["M9", 269.4, 669.0],
  ["M9", 269.4, 671.0],
  ["M9", 269.4, 673.0],
  ["M9", 269.4, 675.0],
  ["M9", 269.4, 677.0],
  ["M9", 269.4, 679.0],
  ["M9", 269.4, 681.0],
  ["M9", 269.4, 683.0],
  ["M9", 269.4, 767.0],
  ["M9", 269.4, 769.0],
  ["M9", 269.4, 771.0],
  ["M9", 269.4, 773.0],
  ["M9", 269.4, 775.0],
  ["M9", 269.4, 777.0],
  ["M9", 269.4, 779.0],
  ["M9", 269.4, 781.0],
  ["M9", 269.4, 783.0],
  ["M9", 269.4, 867.0],
  ["M9", 269.4, 869.0],
  ["M9", 269.4, 871.0],
  ["M9", 269.4, 873.0],
  ["M9", 269.4, 875.0],
  ["M9", 269.4, 877.0],
  ["M9", 269.4, 879.0],
  ["M9", 269.4, 881.0],
  ["M9", 269.4, 883.0],
  ["M9", 269.4, 967.0],
  ["M9", 269.4, 969.0],
  ["M9", 269.4, 971.0],
  ["M9", 269.4, 973.0],
  ["M9", 269.4, 975.0],
  ["M9", 269.4, 977.0],
  ["M9", 269.4, 979.0],
  ["M9", 269.4, 981.0],
  ["M9", 269.4, 983.0],
]
sources.VSS = [
  ["M9", 27.4, 67.0],
  ["M9", 27.4, 69.0],
  ["M9", 27.4, 71.0],
  ["M9", 27.4, 73.0],
  ["M9", 27.4, 75.0],
  ["M9", 27.4, 77.0],
  ["M9", 27.4, 79.0],
  ["M9", 27.4, 81.0],
  ["M9", 27.4, 83.0],
  ["M9", 27.4, 167.0],
  ["M9", 27.4, 169.0],
  ["M9", 27.4, 171.0],
  ["M9", 27.4, 173.0],
  ["M9", 27.4, 175.0],
  ["M9", 27.4, 177.0],
  ["M9", 27.4, 179.0],
  ["M9", 27.4, 181.0],
  ["M9", 27.4, 183.0],
  ["M9", 27.4, 267.0],
  ["M9", 27.4, 269.0],
  ["M9", 27.4, 271.0],
  ["M9", 27.4, 273.0],
  ["M9", 27.4, 275.0],
  ["M9", 27.4, 277.0],
  ["M9", 27.4, 279.0],
  ["M9", 27.4, 281.0],
  ["M9", 27.4, 283.0],
  ["M9", 27.4, 367.0],
  ["M9", 27.4, 369.0],
  ["M9", 27.4, 371.0],
  ["M9", 27.4, 373.0],
  ["M9", 27.4, 375.0],
  ["M9", 27.4, 377.0],
  ["M9", 27.4, 379.0],
  ["M9", 27.4, 381.0],
  ["M9", 27.4, 383.0],
  ["M9", 27.4, 467.0],
  ["M9", 27.4, 469.0],
  ["M9", 27.4, 471.0],
  ["M9", 27.4, 473.0],
  ["M9", 27.4, 475.0],
  ["M9", 27.4, 477.0],
  ["M9", 27.4, 479.0],
  ["M9", 27.4, 481.0],
  ["M9", 27.4, 483.0],
  ["M9", 27.4, 567.0],
  ["M9", 27.4, 569.0],
  ["M9", 27.4, 571.0],
  ["M9", 27.4, 573.0],
  ["M9", 27.4, 575.0],
  ["M9", 27.4, 577.0],
  ["M9", 27.4, 579.0],
  ["M9", 27.4, 581.0],
  ["M9", 27.4, 583.0],
  ["M9", 27.4, 667.0],
  ["M9", 27.4, 669.0],
  ["M9", 27.4, 671.0],
  ["M9", 27.4, 673.0],
  ["M9", 27.4, 675.0],
  ["M9", 27.4, 677.0],
  ["M9", 27.4, 679.0],
  ["M9", 27.4, 681.0],
  ["M9", 27.4, 683.0],
  ["M9", 27.4, 767.0],
  ["M9", 27.4, 769.0],
  ["M9", 27.4, 771.0],
  ["M9", 27.4, 773.0],
  ["M9", 27.4, 775.0],
  ["M9", 27.4, 777.0],
  ["M9", 27.4, 779.0],
  ["M9", 27.4, 781.0],
  ["M9", 27.4, 783.0],
  ["M9", 27.4, 867.0],
  ["M9", 27.4, 869.0],
  ["M9", 27.4, 871.0],
  ["M9", 27.4, 873.0],
  ["M9", 27.4, 875.0],
  ["M9", 27.4, 877.0],
  ["M9", 27.4, 879.0],
  ["M9", 27.4, 881.0],
  ["M9", 27.4, 883.0],
  ["M9", 27.4, 967.0],
  ["M9", 27.4, 969.0],
  ["M9", 27.4, 971.0],
  ["M9", 27.4, 973.0],
  ["M9", 27.4, 975.0],
  ["M9", 27.4, 977.0],
  ["M9", 27.4, 979.0],
  ["M9", 27.4, 981.0],
  ["M9", 27.4, 983.0],
  ["M9", 77.4, 17.0],
  ["M9", 77.4, 19.0],
  ["M9", 77.4, 21.0],
  ["M9", 77.4, 23.0],
  ["M9", 77.4, 25.0],
  ["M9", 77.4, 27.0],
  ["M9", 77.4, 29.0],
  ["M9", 77.4, 31.0],
  ["M9", 77.4, 33.0],
  ["M9", 77.4, 117.0],
  ["M9", 77.4, 119.0],
  ["M9", 77.4, 121.0],
  ["M9", 77.4, 123.0],
  ["M9", 77.4, 125.0],
  ["M9", 77.4, 127.0],
  ["M9", 77.4, 129.0],
  ["M9", 77.4, 131.0],
  ["M9", 77.4, 133.0],
  ["M9", 77.4, 217.0],
  ["M9", 77.4, 219.0],
  ["M9", 77.4, 221.0],
  ["M9", 77.4, 223.0],
  ["M9", 77.4, 225.0],
  ["M9", 77.4, 227.0],
  ["M9", 77.4, 229.0],
  ["M9", 77.4, 231.0],
  ["M9", 77.4, 233.0],
  ["M9", 77.4, 317.0],
  ["M9", 77.4, 319.0],
  ["M9", 77.4, 321.0],
  ["M9", 77.4, 323.0],
  ["M9", 77.4, 325.0],
  ["M9", 77.4, 327.0],
  ["M9", 77.4, 329.0],
  ["M9", 77.4, 331.0],
  ["M9", 77.4, 333.0],
  ["M9", 77.4, 417.0],
  ["M9", 77.4, 419.0],
  ["M9", 77.4, 421.0],
  ["M9", 77.4, 423.0],
  ["M9", 77.4, 425.0],
  ["M9", 77.4, 427.0],
  ["M9", 77.4, 429.0],
  ["M9", 77.4, 431.0],
  ["M9", 77.4, 433.0],
  ["M9", 77.4, 517.0],
  ["M9", 77.4, 519.0],
  ["M9", 77.4, 521.0],
  ["M9", 77.4, 523.0],
  ["M9", 77.4, 525.0],
  ["M9", 77.4, 527.0],
  ["M9", 77.4, 529.0],
  ["M9", 77.4, 531.0],
  ["M9", 77.4, 533.0],
  ["M9", 77.4, 617.0],
  ["M9", 77.4, 619.0],
  ["M9", 77.4, 621.0],
  ["M9", 77.4, 623.0],
  ["M9", 77.4, 625.0],
  ["M9", 77.4, 627.0],
  ["M9", 77.4, 629.0],
  ["M9", 77.4, 631.0],
  ["M9", 77.4, 633.0],
  ["M9", 77.4, 717.0],
  ["M9", 77.4, 719.0],
  ["M9", 77.4, 721.0],
  ["M9", 77.4, 723.0],
  ["M9", 77.4, 725.0],
  ["M9", 77.4, 727.0],
  ["M9", 77.4, 729.0],
  ["M9", 77.4, 731.0],
  ["M9", 77.4, 733.0],
  ["M9", 77.4, 817.0],
  ["M9", 77.4, 819.0],
  ["M9", 77.4, 821.0],
  ["M9", 77.4, 823.0],
  ["M9", 77.4, 825.0],
  ["M9", 77.4, 827.0],
  ["M9", 77.4, 829.0],
  ["M9", 77.4, 831.0],
  ["M9", 77.4, 833.0],
  ["M9", 77.4, 917.0],
  ["M9", 77.4, 919.0],
  ["M9", 77.4, 921.0],
  ["M9", 77.4, 923.0],
  ["M9", 77.4, 925.0],
  ["M9", 77.4, 927.0],
  ["M9", 77.4, 929.0],
  ["M9", 77.4, 931.0],
  ["M9", 77.4, 933.0],
  ["M9", 77.4, 1017.0],
  ["M9", 77.4, 1019.0],
  ["M9", 77.4, 1021.0],
  ["M9", 77.4, 1023.0],
  ["M9", 77.4, 1025.0],
  ["M9", 77.4, 1027.0],
  ["M9", 77.4, 1029.0],
  ["M9", 77.4, 1031.0],
  ["M9", 77.4, 1033.0],
  ["M9", 127.4, 67.0],
  ["M9", 127.4, 69.0],
  ["M9", 127.4, 71.0],
  ["M9", 127.4, 73.0],
  ["M9", 127.4, 75.0],
  ["M9", 127.4, 77.0],
  ["M9", 127.4, 79.0],
  ["M9", 127.4, 81.0],
  ["M9", 127.4, 83.0],
  ["M9", 127.4, 167.0],
  ["M9", 127.4, 169.0],
  ["M9", 127.4, 171.0],
  ["M9", 127.4, 173.0],
  ["M9", 127.4, 175.0],
  ["M9", 127.4, 177.0],
  ["M9", 127.4, 179.0],
  ["M9", 127.4, 181.0],
  ["M9", 127.4, 183.0],
  ["M9", 127.4, 267.0],
  ["M9", 127.4, 269.0],
  ["M9", 127.4, 271.0],
  ["M9", 127.4, 273.0],
  ["M9", 127.4, 275.0],
  ["M9", 127.4, 277.0],
  ["M9", 127.4, 279.0],
  ["M9", 127.4, 281.0],
  ["M9", 127.4, 283.0],
  ["M9", 127.4, 367.0],
  ["M9", 127.4, 369.0],
  ["M9", 127.4, 371.0],
  ["M9", 127.4, 373.0],
  ["M9", 127.4, 375.0],
  ["M9", 127.4, 377.0],
  ["M9", 127.4, 379.0],
  ["M9", 127.4, 381.0],
  ["M9", 127.4, 383.0],
  ["M9", 127.4, 467.0],
  ["M9", 127.4, 469.0],
  ["M9", 127.4, 471.0],
  ["M9", 127.4, 473.0],
  ["M9", 127.4, 475.0],
  ["M9", 127.4, 477.0],
  ["M9", 127.4, 479.0],
  ["M9", 127.4, 481.0],
  ["M9", 127.4, 483.0],
  ["M9", 127.4, 567.0],
  ["M9", 127.4, 569.0],
  ["M9", 127.4, 571.0],
  ["M9", 127.4, 573.0],
  ["M9", 127.4, 575.0],
  ["M9", 127.4, 577.0],
  ["M9", 127.4, 579.0],
  ["M9", 127.4, 581.0],
  ["M9", 127.4, 583.0],
  ["M9", 127.4, 667.0],
  ["M9", 127.4, 669.0],
  ["M9", 127.4, 671.0],
  ["M9", 127.4, 673.0],
  ["M9", 127.4, 675.0],
  ["M9", 127.4, 677.0],
  ["M9", 127.4, 679.0],
  ["M9", 127.4, 681.0],
  ["M9", 127.4, 683.0],
  ["M9", 127.4, 767.0],
  ["M9", 127.4, 769.0],
  ["M9", 127.4, 771.0],
  ["M9", 127.4, 773.0],
  ["M9", 127.4, 775.0],
  ["M9", 127.4, 777.0],
  ["M9", 127.4, 779.0],
  ["M9", 127.4, 781.0],
  ["M9", 127.4, 783.0],
  ["M9", 127.4, 867.0],
  ["M9", 127.4, 869.0],
  ["M9", 127.4, 871.0],
  ["M9", 127.4, 873.0],
  ["M9", 127.4, 875.0],
  ["M9", 127.4, 877.0],
  ["M9", 127.4, 879.0],
  ["M9", 127.4, 881.0],
  ["M9", 127.4, 883.0],
  ["M9", 127.4, 967.0],
  ["M9", 127.4, 969.0],
  ["M9", 127.4, 971.0],
  ["M9", 127.4, 973.0],
  ["M9", 127.4, 975.0],
  ["M9", 127.4, 977.0],
  ["M9", 127.4, 979.0],
  ["M9", 127.4, 981.0],
  ["M9", 127.4, 983.0],
  ["M9", 177.4, 17.0],
  ["M9", 177.4, 19.0],
  ["M9", 177.4, 21.0],
  ["M9", 177.4, 23.0],
  ["M9", 177.4, 25.0],
  ["M9", 177.4, 27.0],
  ["M9", 177.4, 29.0],
  ["M9", 177.4, 31.0],
  ["M9", 177.4, 33.0],
  ["M9", 177.4, 117.0],
  ["M9", 177.4, 119.0],
  ["M9", 177.4, 121.0],
  ["M9", 177.4, 123.0],
  ["M9", 177.4, 125.0],
  ["M9", 177.4, 127.0],
  ["M9", 177.4, 129.0],
  ["M9", 177.4, 131.0],
  ["M9", 177.4, 133.0],
  ["M9", 177.4, 217.0],
  ["M9", 177.4, 219.0],
  ["M9", 177.4, 221.0],
  ["M9", 177.4, 223.0],
  ["M9", 177.4, 225.0],
  ["M9", 177.4, 227.0],
  ["M9", 177.4, 229.0],
  ["M9", 177.4, 231.0],
  ["M9", 177.4, 233.0],
  ["M9", 177.4, 317.0],
  ["M9", 177.4, 319.0],
  ["M9", 177.4, 321.0],
  ["M9", 177.4, 323.0],
  ["M9", 177.4, 325.0],
  ["M9", 177.4, 327.0],
  ["M9", 177.4, 329.0],
  ["M9", 177.4, 331.0],
  ["M9", 177.4, 333.0],
  ["M9", 177.4, 417.0],
  ["M9", 177.4, 419.0],
  ["M9", 177.4, 421.0],
  ["M9", 177.4, 423.0],
  ["M9", 177.4, 425.0],
  ["M9", 177.4, 427.0],
  ["M9", 177.4, 429.0],
  ["M9", 177.4, 431.0],
  ["M9", 177.4, 433.0],
  ["M9", 177.4, 517.0],
  ["M9", 177.4, 519.0],
  ["M9", 177.4, 521.0],
  ["M9", 177.4, 523.0],
  ["M9", 177.4, 525.0],
  ["M9", 177.4, 527.0],
  ["M9", 177.4, 529.0],
  ["M9", 177.4, 531.0],
  ["M9", 177.4, 533.0],
  ["M9", 177.4, 617.0],
  ["M9", 177.4, 619.0],
  ["M9", 177.4, 621.0],
  ["M9", 177.4, 623.0],
  ["M9", 177.4, 625.0],
  ["M9", 177.4, 627.0],
  ["M9", 177.4, 629.0],
  ["M9", 177.4, 631.0],
  ["M9", 177.4, 633.0],
  ["M9", 177.4, 717.0],
  ["M9", 177.4, 719.0],
  ["M9", 177.4, 721.0],
  ["M9", 177.4, 723.0],
  ["M9", 177.4, 725.0],
  ["M9", 177.4, 727.0],
  ["M9", 177.4, 729.0],
  ["M9", 177.4, 731.0],
  ["M9", 177.4, 733.0],
  ["M9", 177.4, 817.0],
  ["M9", 177.4, 819.0],
  ["M9", 177.4, 821.0],
  ["M9", 177.4, 823.0],
  ["M9", 177.4, 825.0],
  ["M9", 177.4, 827.0],
  ["M9", 177.4, 829.0],
  ["M9", 177.4, 831.0],
  ["M9", 177.4, 833.0],
  ["M9", 177.4, 917.0],
  ["M9", 177.4, 919.0],
  ["M9", 177.4, 921.0],
  ["M9", 177.4, 923.0],
  ["M9", 177.4, 925.0],
  ["M9", 177.4, 927.0],
  ["M9", 177.4, 929.0],
  ["M9", 177.4, 931.0],
  ["M9", 177.4, 933.0],
  ["M9", 177.4, 1017.0],
  ["M9", 177.4, 1019.0],
  ["M9", 177.4, 1021.0],
  ["M9", 177.4, 1023.0],
  ["M9", 177.4, 1025.0],
  ["M9", 177.4, 1027.0],
  ["M9", 177.4, 1029.0],
  ["M9", 177.4, 1031.0],
  ["M9", 177.4, 1033.0],
  ["M9", 227.4, 67.0],
  ["M9", 227.4, 69.0],
  ["M9", 227.4, 71.0],
  ["M9", 227.4, 73.0],
  ["M9", 227.4, 75.0],
  ["M9", 227.4, 77.0],
  ["M9", 227.4, 79.0],
  ["M9", 227.4, 81.0],
  ["M9", 227.4, 83.0],
  ["M9", 227.4, 167.0],
  ["M9", 227.4, 169.0],
  ["M9", 227.4, 171.0],
  ["M9", 227.4, 173.0],
  ["M9", 227.4, 175.0],
  ["M9", 227.4, 177.0],
  ["M9", 227.4, 179.0],
  ["M9", 227.4, 181.0],
  ["M9", 227.4, 183.0],
  ["M9", 227.4, 267.0],
  ["M9", 227.4, 269.0],
  ["M9", 227.4, 271.0],
  ["M9", 227.4, 273.0],
  ["M9", 227.4, 275.0],
  ["M9", 227.4, 277.0],
  ["M9", 227.4, 279.0],
  ["M9", 227.4, 281.0],
  ["M9", 227.4, 283.0],
  ["M9", 227.4, 367.0],
  ["M9", 227.4, 369.0],
  ["M9", 227.4, 371.0],
  ["M9", 227.4, 373.0],
  ["M9", 227.4, 375.0],
  ["M9", 227.4, 377.0],
  ["M9", 227.4, 379.0],
  ["M9", 227.4, 381.0],
  ["M9", 227.4, 383.0],
  ["M9", 227.4, 467.0],
  ["M9", 227.4, 469.0],
  ["M9", 227.4, 471.0],
  ["M9", 227.4, 473.0],
  ["M9", 227.4, 475.0],
  ["M9", 227.4, 477.0],
  ["M9", 227.4, 479.0],
  ["M9", 227.4, 481.0],
  ["M9", 227.4, 483.0],
  ["M9", 227.4, 567.0],
  ["M9", 227.4, 569.0],
  ["M9", 227.4, 571.0],
  ["M9", 227.4, 573.0],
  ["M9", 227.4, 575.0],
  ["M9", 227.4, 577.0],
  ["M9", 227.4, 579.0],
  ["M9", 227.4, 581.0],
  ["M9", 227.4, 583.0],
  ["M9", 227.4, 667.0],
  ["M9", 227.4, 669.0],
  ["M9", 227.4, 671.0],
  ["M9", 227.4, 673.0],
  ["M9", 227.4, 675.0],
  ["M9", 227.4, 677.0],
  ["M9", 227.4, 679.0],
  ["M9", 227.4, 681.0],
  ["M9", 227.4, 683.0],
  ["M9", 227.4, 767.0],
  ["M9", 227.4, 769.0],
  ["M9", 227.4, 771.0],
  ["M9", 227.4, 773.0],
  ["M9", 227.4, 775.0],
  ["M9", 227.4, 777.0],
  ["M9", 227.4, 779.0],
  ["M9", 227.4, 781.0],
  ["M9", 227.4, 783.0],
  ["M9", 227.4, 867.0],
  ["M9", 227.4, 869.0],
  ["M9", 227.4, 871.0],
  ["M9", 227.4, 873.0],
  ["M9", 227.4, 875.0],
  ["M9", 227.4, 877.0],
  ["M9", 227.4, 879.0],
  ["M9", 227.4, 881.0],
  ["M9", 227.4, 883.0],
  ["M9", 227.4, 967.0],
  ["M9", 227.4, 969.0],
  ["M9", 227.4, 971.0],
  ["M9", 227.4, 973.0],
  ["M9", 227.4, 975.0],
  ["M9", 227.4, 977.0],
  ["M9", 227.4, 979.0],
  ["M9", 227.4, 981.0],
  ["M9", 227.4, 983.0],
  ["M9", 277.4, 17.0],
  ["M9", 277.4, 19.0],
  ["M9", 277.4, 21.0],
  ["M9", 277.4, 23.0],
  ["M9", 277.4, 25.0],
  ["M9", 277.4, 27.0],
  ["M9", 277.4, 29.0],
  ["M9", 277.4, 31.0],
  ["M9", 277.4, 33.0],
  ["M9", 277.4, 117.0],
  ["M9", 277.4, 119.0],
  ["M9", 277.4, 121.0],
  ["M9", 277.4, 123.0],
  ["M9", 277.4, 125.0],
  ["M9", 277.4, 127.0],
  ["M9", 277.4, 129.0],
  ["M9", 277.4, 131.0],
  ["M9", 277.4, 133.0],
  ["M9", 277.4, 217.0],
  ["M9", 277.4, 219.0],
  ["M9", 277.4, 221.0],
  ["M9", 277.4, 223.0],
  ["M9", 277.4, 225.0],
  ["M9", 277.4, 227.0],
  ["M9", 277.4, 229.0],
  ["M9", 277.4, 231.0],
  ["M9", 277.4, 233.0],
  ["M9", 277.4, 317.0],
  ["M9", 277.4, 319.0],
  ["M9", 277.4, 321.0],
  ["M9", 277.4, 323.0],
  ["M9", 277.4, 325.0],
  ["M9", 277.4, 327.0],
  ["M9", 277.4, 329.0],
  ["M9", 277.4, 331.0],
  ["M9", 277.4, 333.0],
  ["M9", 277.4, 417.0],
  ["M9", 277.4, 419.0],
  ["M9", 277.4, 421.0],
  ["M9", 277.4, 423.0],
  ["M9", 277.4, 425.0],
  ["M9", 277.4, 427.0],
  ["M9", 277.4, 429.0],
  ["M9", 277.4, 431.0],
  ["M9", 277.4, 433.0],
  ["M9", 277.4, 517.0],
  ["M9", 277.4, 519.0],
  ["M9", 277.4, 521.0],
  ["M9", 277.4, 523.0],
  ["M9", 277.4, 525.0],
  ["M9", 277.4, 527.0],
  ["M9", 277.4, 529.0],
  ["M9", 277.4, 531.0],
  ["M9", 277.4, 533.0],
  ["M9", 277.4, 617.0],
  ["M9", 277.4, 619.0],
  ["M9", 277.4, 621.0],
  ["M9", 277.4, 623.0],
  ["M9", 277.4, 625.0],
  ["M9", 277.4, 627.0],
  ["M9", 277.4, 629.0],
  ["M9", 277.4, 631.0],
  ["M9", 277.4, 633.0],
  ["M9", 277.4, 717.0],
  ["M9", 277.4, 719.0],
  ["M9", 277.4, 721.0],
  ["M9", 277.4, 723.0],
  ["M9", 277.4, 725.0],
  ["M9", 277.4, 727.0],
  ["M9", 277.4, 729.0],
  ["M9", 277.4, 731.0],
  ["M9", 277.4, 733.0],
  ["M9", 277.4, 817.0],
  ["M9", 277.4, 819.0],
  ["M9", 277.4, 821.0],
  ["M9", 277.4, 823.0],
  ["M9", 277.4, 825.0],
  ["M9", 277.4, 827.0],
  ["M9", 277.4, 829.0],
  ["M9", 277.4, 831.0],
  ["M9", 277.4, 833.0],
  ["M9", 277.4, 917.0],
  ["M9", 277.4, 919.0],
  ["M9", 277.4, 921.0],
  ["M9", 277.4, 923.0],
  ["M9", 277.4, 925.0],
  ["M9", 277.4, 927.0],
  ["M9", 277.4, 929.0],
  ["M9", 277.4, 931.0],
  ["M9", 277.4, 933.0],
  ["M9", 277.4, 1017.0],
  ["M9", 277.4, 1019.0],
  ["M9", 277.4, 1021.0],
  ["M9", 277.4, 1023.0],
  ["M9", 277.4, 1025.0],
  ["M9", 277.4, 1027.0],
  ["M9", 277.4, 1029.0],
  ["M9", 277.4, 1031.0],
  ["M9", 277.4, 1033.0],
  ["M9", 327.4, 67.0],
  ["M9", 327.4, 69.0],
  ["M9", 327.4, 71.0],
  ["M9", 327.4, 73.0],
  ["M9", 327.4, 75.0],
  ["M9", 327.4, 77.0],
  ["M9", 327.4, 79.0],
  ["M9", 327.4, 81.0],
  ["M9", 327.4, 83.0],
  ["M9", 327.4, 167.0],
  ["M9", 327.4, 169.0],
  ["M9", 327.4, 171.0],
  ["M9", 327.4, 173.0],
  ["M9", 327.4, 175.0],
  ["M9", 327.4, 177.0],
  ["M9", 327.4, 179.0],
  ["M9", 327.4, 181.0],
  ["M9", 327.4, 183.0],
  ["M9", 327.4, 267.0],
  ["M9", 327.4, 269.0],
  ["M9", 327.4, 271.0],
  ["M9", 327.4, 273.0],
  ["M9", 327.4, 275.0],
  ["M9", 327.4, 277.0],
  ["M9", 327.4, 279.0],
  ["M9", 327.4, 281.0],
  ["M9", 327.4, 283.0],
  ["M9", 327.4, 367.0],
  ["M9", 327.4, 369.0],
  ["M9", 327.4, 371.0],
  ["M9", 327.4, 373.0],
  ["M9", 327.4, 375.0],
  ["M9", 327.4, 377.0],
  ["M9", 327.4, 379.0],
  ["M9", 327.4, 381.0],
  ["M9", 327.4, 383.0],
  ["M9", 327.4, 467.0],
  ["M9", 327.4, 469.0],
  ["M9", 327.4, 471.0],
  ["M9", 327.4, 473.0],
  ["M9", 327.4, 475.0],
  ["M9", 327.4, 477.0],
  ["M9", 327.4, 479.0],
  ["M9", 327.4, 481.0],
  ["M9", 327.4, 483.0],
  ["M9", 327.4, 567.0],
  ["M9", 327.4, 569.0],
  ["M9", 327.4, 571.0],
  ["M9", 327.4, 573.0],
  ["M9", 327.4, 575.0],
  ["M9", 327.4, 577.0],
  ["M9", 327.4, 579.0],
  ["M9", 327.4, 581.0],
  ["M9", 327.4, 583.0],
  ["M9", 327.4, 667.0],
  ["M9", 327.4, 669.0],
  ["M9", 327.4, 671.0],
  ["M9", 327.4, 673.0],
  ["M9", 327.4, 675.0],
  ["M9", 327.4, 677.0],
  ["M9", 327.4, 679.0],
  ["M9", 327.4, 681.0],
  ["M9", 327.4, 683.0],
  ["M9", 327.4, 767.0],
  ["M9", 327.4, 769.0],
  ["M9", 327.4, 771.0],
  ["M9", 327.4, 773.0],
  ["M9", 327.4, 775.0],
  ["M9", 327.4, 777.0],
  ["M9", 327.4, 779.0],
  ["M9", 327.4, 781.0],
  ["M9", 327.4, 783.0],
  ["M9", 327.4, 867.0],
  ["M9", 327.4, 869.0],
  ["M9", 327.4, 871.0],
  ["M9", 327.4, 873.0],
  ["M9", 327.4, 875.0],
  ["M9", 327.4, 877.0],
  ["M9", 327.4, 879.0],
  ["M9", 327.4, 881.0],
  ["M9", 327.4, 883.0],
  ["M9", 327.4, 967.0],
  ["M9", 327.4, 969.0],
  ["M9", 327.4, 971.0],
  ["M9", 327.4, 973.0],
  ["M9", 327.4, 975.0],
  ["M9", 327.4, 977.0],
  ["M9", 327.4, 979.0],
  ["M9", 327.4, 981.0],
  ["M9", 327.4, 983.0],
]

# The clock gate check binds into the kit's clock gate cell, which the design's own bench may not reach. It
# catches a gated clock that rises between rising edges of clk and ring_clk, such as a gate's inverted clock
# pin, which no port shows. Its file list and defines follow the bench's in designs/grebe_lzw8.json.
[[extra_bench]]
top = "grebe_lzw_tb"
files = ["tb/grebe_tb_pkg.sv", "tb/grebe_tb_traffic_pkg.sv", "tb/grebe_tb_axis_check.sv", "tb/grebe_tb_ring_check.sv", "tb/grebe_lzw_tb.sv", "tb/grebe_tb_clock_gate_check.sv"]
defines = { GREBE_DUT = "grebe_lzw8", GREBE_LANES = 8 }
plusargs = ["+test=short"]

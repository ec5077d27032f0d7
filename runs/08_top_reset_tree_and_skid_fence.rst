Top reset tree and skid fence
=============================

The first six-lane placements missed setup by hundreds of picoseconds (records 03 to 05). The causes were
in the RTL: one reset flop for about 4,700 registers across the die, one flop per lane feeding the lane's
rst_n pin, the distributor and the collector at once, gates after the last trunk register on in_valid and
out_ready, the raw rst_n port reaching the east strip, and a TID decode on the skid buffer's 150-bit load
enable. The RTL now samples rst_n once at the west pins and gives every group of loads its own registered
copy, registers each lane control output once per consumer (each clamp holds its own enable register),
drives in_valid, out_ready and bist_start straight from flip-flops beside the lane, samples rst_n for
m_axis_tvalid in one east register, and loads the skid spare whenever it is empty.

With those changes the free placer still put the distributor's control registers (head, spare, credit,
ready and per-lane state, 124 registers) in the east strip, beside their east-side readers, so every s_axis
input path crossed the lane column. The floorplan now fences them in a 28 x 90 um box beside the west pins,
as it already fences the clamps in bands beside the column.

==================================  ======================  ======================  ======================
Six lanes, placement, SS            record 05               RTL fixes, no fence     RTL fixes and fence
==================================  ======================  ======================  ======================
Setup WNS / TNS                     -467.1 ps / -97.9 ns    -160.9 ps / -3.65 ns    +60.7 ps / 0
Hold WNS at FF (no repair)          +1.5 ps                 +1.4 ps                 +1.3 ps
Global placement overflow           0                       0                       0.09 (final)
Cells / instances                   16,788 / 23,722         about 18,200 / 25,100   18,223 / 25,157
Scan flops                          4,062                   4,338                   4,338
SLVT share                          3.4%                    about 2%                1.9%
==================================  ======================  ======================  ======================

The worst path is now a lane control's reset copy::

  Startpoint: g_lane[4].u_control.control_rst_n$_DFF_P_
  Endpoint: g_lane[4].u_control.lane_rst_n$_DFF_P_
                                 60.73   slack (MET)

Clocks are ideal, hold is not repaired, and the lanes are timed by the placed lane's abstract on the
typical-only SRAM view, so every figure is an estimate. Picture: 08_top_skid_fence_place.png.

Top on the lane abstract
========================

The top was placed on the placed lane's LEF and slow and fast timing views, first with eight lanes (350 x
1,050 um) and then, after NUM_LANES was set to 6, with six (350 x 800 um). Setup misses by hundreds of
picoseconds in both. The causes are in the RTL, and no flow setting closes them.

==========================  ====================  ====================
Figure (placement, SS)      8 lanes               6 lanes
==========================  ====================  ====================
Setup WNS / TNS             -685.8 ps / -156 ns   -451.6 ps / -44.2 ns
Hold WNS at FF (no repair)  +1.6 ps               +5.0 ps
Global route overflow       0                     0 (2.1% of resources used)
Cell area                   3,405 um2             2,655 um2
Cells / instances           21,309 / 30,168       16,779 / 23,713
Scan flops                  5,124                 4,062
SLVT share                  4.0%                  3.0%
==========================  ====================  ====================

Lines from the reports::

  core_rst_n$_DFF_P_ -> u_distributor.lane_in_data[577]     -519 ps   one reset flop for about 4,700 registers
  g_lane[7].u_control.lane_rst_n -> g_lane[7].u_lane/rst_n  -455 ps   one flop feeds the lane pin, distributor and collector
  g_lane[7].u_control.lane_rst_n -> g_lane[7].u_lane/in_valid -375 ps gate after the last trunk register
  rst_n -> u_collector.m_axis_tdata[5]                      -231 ps   raw reset port crosses the die
  u_distributor.head_tid[0] -> u_distributor.spare_data[7]   -41 ps   TID decode drives the 150-bit spare load enable

Without the reset paths, 295 endpoints fail (eight lanes), mostly the collector's output register and the
skid buffer. The RTL fixes that follow are registered reset copies next to their loads, one copy of each lane's
control flops per consumer, the run gate folded into the last trunk register, and a registered skid enable.
The placement picture shows the top's cells hugging the lanes' west and east pins, as planned, with the
strips otherwise empty. The lane views leave out the lane's clock tree, hold buffers and routed parasitics.
Pictures: 03_top_8_lanes_place.png, 03_top_6_lanes_place.png.

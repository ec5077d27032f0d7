Lane outline for 53% utilization
================================

The first placement of the real lane RTL in the planned outline of 210 x 105 um came out at 64% utilization.
Synthesis gives 31,553 cells (6,588 registers) where the plan estimated 22,000 instances, so the cells take
5,230 um2 beside the 8,427 um2 of the twelve SRAMs. The outline was grown to 228.7 x 116.6 um (core 226.8 x
114.5 um), which puts the same netlist at 52.7%. The SRAM rows, channels and pin band keep their places
relative to the core edges; the band between the SRAM rows grows from 19 to 29 um.

==========================  ====================  ====================
Figure (placement, SS)      210 x 105 um          228.7 x 116.6 um
==========================  ====================  ====================
Setup WNS / TNS             +49.2 ps / 0          +103.5 ps / 0
Hold WNS at FF (no repair)  -10.4 ps              -11.9 ps
Global route overflow       0 (1.2% above 100%)   0 (0.3% above 100%)
Cell area                   5,227 um2             5,204 um2
Utilization                 63.8%                 52.7%
Cells / instances           34,105 / 35,649       33,752 / 35,513
Scan flops                  6,588                 6,588
SLVT share                  1.7%                  1.2%
==========================  ====================  ====================

Both runs use the same netlist, synthesized with the 5% derate in the synthesis estimate, and the same
flow; the first is a rerun of the old outline for this record. In the grown run the fullest global-route
cell, at (103, 58) um in the band between the SRAM rows, needs 110% of what detailed routing can fill, and
0.3% of the die is over 100%. The worst path::

  Startpoint: u_engine.u_lookup.u_t1_queue.slot_index[25]$_DFFE_PP_
  Endpoint: u_engine.u_lookup.t1b_code[9]$_DFFE_PP_

The worst path is the cycle A compare of a queued key against the t1b lookup key. Clocks are ideal and hold
is not repaired yet, so the hold figure is an estimate; the SRAM view is typical-only, derated by 10%.
Pictures: 01_lane_210x105_place.png, 01_lane_229x117_place.png, 01_lane_229x117_congestion.png (RUDY).

Lane grid for static drop, and the lane's whole sign-off
========================================================

The first whole sign-off of the lane (record 07) failed only its static IR drop: 0.77% on VDD_LZ and 0.78%
on VSS against the lane's 0.3% share. The voltage files of that run showed two causes. Most rows in the logic
band lost 2 to 3 mV on the way down from the M6 straps, through 0.12 um M5 straps at a 10.8 um pitch, and
single rows lost up to 5.4 mV where one large clock buffer, or a tree buffer with the SRAM clock buffers that
the flow places beside it, drew its current along a long stretch of the M1 and M2 rails. With M5 straps at
3.6 um, the median drop fell below 0.6 mV in every 20 x 10 um window, and the worst points, 2.4 mV, were
three clock buffers side by side on one rail.

Three variants were rebuilt from synthesis in clean clones and judged by sign-off's power and IR checks alone.
Padding keeps 20 free sites on each side of every clock tree buffer and SRAM clock buffer.

===========================  ==========  ==========  =========  ========  ===================================
Grid                         VDD_LZ      VSS         Setup SS   Hold FF   Worst point
===========================  ==========  ==========  =========  ========  ===================================
M5 at 3.6 um, padding        0.31%       0.29%       +60.8 ps   +13.6 ps  tree buffer clkbuf_1_0_0_clk
M5 at 2.7 um                 0.21%       0.25%       +44.9 ps   +11.3 ps  SRAM clock buffer, VSS
M5 at 2.7 um, padding        0.21%       0.18%       +67.1 ps   +13.9 ps  leaf buffer clkbuf_leaf_48_clk
===========================  ==========  ==========  =========  ========  ===================================

The last row was kept (commit c4cbaba). All three routed with no violation. Its whole sign-off run, with
--record, passed every check::

  PASS  ir           2 of 2 items passed, 2598 s
          note: static, with ideal supplies: VDD_LZ over its 33 pin shapes on M6; VSS over its 33 pin shapes on M6
  PASS  gatesim      24 of 24 items passed, 2841 s
  PASS  drc          3 of 3 items passed, 3163 s
          note: the deck ran on 56 of the die's 276 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 3234 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lzw_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================  ==================  ==================  ==================
Figure                             Record 07           This run            Limit
=================================  ==================  ==================  ==================
Setup slack, func SS               +68.3 ps            +72.5 ps            0
Hold slack, func FF                +13.2 ps            +13.3 ps            0
Port register skew, func SS        7.7 ps              22.6 ps             55.6 ps
Clock slew at registers (TT)       31.1 ps             31.9 ps             60 ps
Static drop, VDD_LZ                0.77%               0.21% (1.50 mV)     0.3%
Static drop, VSS                   0.78%               0.18% (1.29 mV)     0.3%
Power at the workload              26.0 mW             25.9 mW             none
Cell area                          5,526 um2           5,545 um2           none
Wire length                        339,520 um          326,364 um          none
=================================  ==================  ==================  ==================

The worst setup path runs from in_keep[1] into the aligner's beat count, and the worst hold path at FF ends
on a T1 valid bit's scan input. The SRAM power and the paths through the SRAMs rest on the typical-only
view and are estimates, and the drc deck ran on a sample of windows. The static drop maps below are drawn
from this run's voltage files by ``make ir-maps``.

.. image:: 09_lane_ir_VDD_LZ.png
   :alt: static drop of VDD_LZ over the lane, highest in the logic band between the SRAM rows

.. image:: 09_lane_ir_VSS.png
   :alt: static drop of VSS over the lane

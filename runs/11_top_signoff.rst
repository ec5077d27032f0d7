Whole sign-off of the routed top
================================

The whole sign-off ran twice on the routed top of record 10, each time on eight jobs, with the lanes
as hardened blocks on their routed views and GDS and the lane's own whole run (record 09) passing.

The first run took 66 minutes, most of it in DRC over 560 windows of the die. Every check of timing,
routing, the grid, static drop, DRC and the levels passed, and two failed::

  FAIL  crossings    3 of 6 items passed, 603 s
          fail unlisted/func: 266 crossings with no [[crossing]] entry: u_ring.isolation_off[5] (ring_clk) to g_lane[5].u_control.u_isolation_sync.meta (clk), ...
  FAIL  lvs          6 of 7 items passed, 1141 s
          fail wells: 1095 n-wells reach no tap (fill every row): 174.015,754.7175 um, 302.589,437.13 um, ...
  PASS  drc          3 of 3 items passed, 3973 s
  SIGNOFF FAIL grebe_lzw (not signed off): 27 passed; failed: crossings, lvs

The top's configuration listed no crossing. It now lists the ring's levels and toggles as synchronizers and
the status word as a held word whose load follows from the acknowledge synchronizer. The wells failed
because the flow of record 10 kept fill only within 1.08 um of the cells, so cells between empty stretches
lost the fill that carries their n-well to a tap. Every row is filled again, decap cells of up to 22 sites
first, which takes 338,000 cells where one- and two-site fillers alone took 3.4 million. The route is
unchanged.

The second run took 74 minutes on the refilled layout and passed every check::

  PASS  crossings    8 of 8 items passed, 228 s
  PASS  lvs          7 of 7 items passed, 1104 s
  PASS  ir           3 of 3 items passed, 1621 s
  PASS  drc          3 of 3 items passed, 4451 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS grebe_lzw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in runs/signoff.csv.

==================================  ======================  ======================  ==============
Figure                              first run               second run              Limit
==================================  ======================  ======================  ==============
Setup slack, SS (all three modes)   +95.0 ps                +95.0 ps                0
Hold slack, FF                      +14.8 ps                +14.8 ps                0
Port register skew                  27.2 ps                 27.2 ps                 55.6 ps
Clock skew / latency (SS)           39.2 / 635.8 ps         39.2 / 635.8 ps         none
Clock slew at registers (TT)        23.8 ps                 23.8 ps                 60 ps
Static drop VDD / VDD_LZ / VSS      1.38% / 2.02% / 1.93%   1.37% / 2.02% / 1.93%   2.1%
Power at the workload               164.6 mW                164.6 mW                none
Router violations, DRC markers      0, 0                    0, 0                    0
Cells / instances                   20,875 / 377,068        20,875 / 365,586        none
Failed checks                       crossings, lvs          none
==================================  ======================  ======================  ==============

Of the power, 155.3 mW is the six lanes' own (their runs' figure), and the top's logic and tree take the
rest. The drop on VDD_LZ is the highest because that rail has only half the bumps over the column, as
planned. The 257,436 DRC markers of the second run lie in rules that stock blocks break too and are not
judged.

The lanes are timed by their Liberty views, not flat (the flat timing is a check of its own), and every
figure rests on the typical-only SRAM view with its 10% derate, so all are estimates.

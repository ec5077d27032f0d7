Top clock tree, routing and GDS
===============================

The top was taken from placement to GDS for the first time, on the routed lane's views (LEF, GDS and a
timing view for each corner written from the lane's extracted layout, on the lane grid of record 09). The
tree builder takes each lane's clk pin as a sink with the lane's own insertion delay, which it reads from
the clock tree path arcs of the slow view (308.0 ps). The top's registers therefore sit late, at a mean of
680.9 ps at SS, and each lane's registers land within 12 ps of them::

  lane                     pin slow     pin fast      late slow      late fast
  g_lane\[0\].u_lane          385.0        229.6           12.1           -1.6
  g_lane\[4\].u_lane          379.8        223.1            6.9           -8.0
  lane insertion: slow 308.0 ps, fast 174.7 ps
  top register mean arrival: slow 680.9 ps, fast 405.8 ps

Four faults were found and mended on the way.

The first tree stage missed setup by 208.8 ps from scan_en into the ring_clk registers' SE pins. scan_en is
left free in the layout so that hold repair sees the shift paths, and its paths into ring_clk then fell
under the 1.1 ns bound between the clocks, counted from the clk tree's late mean. Those paths exist only
in the shift mode, at 10 ns, so the layout now bounds them by 10 ns. The committed constraints are
unchanged.

Filling every row put 3.4 million fillers into the mostly empty strips and north band (a 331 MB DEF). Fill
now stays only within 1.08 um of the cells at each end of an empty stretch of row, and 3.1 million fillers
are taken out again.

The grid ended each lane's M9 straps at the last M8 strap inside the lane, which left gaps of 20 um at the
channels, and the bump at (75, 625) um landed on no strap of either net. Each M9 strap over the column is
now joined into one, and each lane's grid reaches halfway into the channels, so the core grid draws no VDD
strap there. The [power] sources are written from the grid's DEF by flow/top/bump_sources.py.

The routed top failed sign-off's slew check on nets that cross the lane column through a channel, some
250 um with no room for a buffer::

  fail slew/func/SS: 8 pins over; worst rebuffer2879/A 0.3643 ns (at most 0.32), rebuffer461/A 0.3405 ns (at most 0.32)

One such net had 3.1 kOhm and 50.9 fF, of which 42.3 fF was coupling to its neighbours in the bundle.
Three measures failed before one served. A rule of wider spacing and width was tapered to the default by
the router over the whole length of these straight two-pin nets, and it sent some of them onto M2. The
global router's capacity cut on M4 in the channels did not keep wires off M4. The kept measure blocks every
other M6 track and every third M4 track inside the column in each channel, and all of M2 there. Besides,
the nets of scan_mode were never repaired, since the flow held scan_mode by case analysis: it is now free
during repair_design.

========================================  ======================  ======================
Channel crossings, sign-off at SS         slews over 320 ps       worst slew
========================================  ======================  ======================
First route                               8 pins                  364.3 ps
Repair with a 20% slew margin             9 pins                  351.3 ps
Twice the spacing (rule)                  5 pins                  368.1 ps
Three times the width, no M2 in channels  3 pins                  336.9 ps
Also no M4 in channels (capacity cut)     3 pins                  375.8 ps
Every other M4 and M6 track blocked       1 pin                   332.1 ps
Every other M6, every third M4 (kept)     none                    under 320 ps
========================================  ======================  ======================

The 10-pin run, between the third and fourth rows, also showed the unrepaired scan_mode net at 410 ps.

Stage by stage, the kept flow gives these figures (setup at SS, hold at FF, slacks in ps):

=====================================  =======  =======  =======  =================================
Stage                                  WNS      TNS      Hold     Command
=====================================  =======  =======  =======  =================================
Placement, ideal clocks                -575.1   -8,389   +1.4     ``make top-place``
Clock tree, repaired                   +77.2    0        +15.0    ``make top-cts``
Global route, before repair            +83.5    0        -5.2     ``make top-route``
Global route, repaired                 +83.5    0        +15.0    ``make top-route``
Detailed route, extracted              +75.0    0        +15.0    ``make top-route``
Sign-off, slack and electrical         +95.0    0        +14.8    ``signoff run ... --only slack,electrical``
=====================================  =======  =======  =======  =================================

The placement's worst path runs from a BIST control register across the die into a BIST result register,
with long unbuffered wires that the tree stage's repair buffers. After routing, the worst setup path runs
from m_axis_tready into the collector and the worst hold path inside the collector's output pair. The
global route ends with no overflow; its fullest spot, at (200, 488) um in a channel, needs 90% of what
detailed routing can fill, and detailed routing ends with no violation.

==================================  ======================  ======================
Top, six lanes                      record 08 (placed)      routed, kept
==================================  ======================  ======================
Lane views                          placed abstract         routed, extracted
Setup WNS / TNS (SS)                +60.7 ps / 0            +75.0 ps / 0
Hold WNS (FF)                       +1.3 ps, no repair      +15.0 ps
Cells / instances (no fill)         18,223 / 25,157         20,875 / 27,809
Cell area                           2,841 um2               3,094 um2
SLVT share                          1.9%                    2.6%
Clock buffers (clk / ring_clk)      none                    232 / 41
Router violations                   not routed              0
==================================  ======================  ======================

The lanes are timed by their Liberty views, not flat, and every figure rests on the typical-only SRAM view
with its 10% derate, so all are estimates. The kit's technology LEF has no antenna rules. The GDS holds the
lanes' own GDS, and the SRAM stays an empty cell. Picture: 10_top_route.png (signal wiring on M2 to M7,
grid straps, and the M9 straps over the column).

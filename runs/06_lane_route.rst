Lane clock tree and routing
===========================

The placed lane was taken through the clock tree, global and detailed routing and the finish stage for the
first time. The register tree is built with the SRAM clock pins off the net, because the tree builder would
otherwise put the twelve SRAMs on a macro tree of their own, clocked far ahead of the flip-flops. Each SRAM
then joins the tree net near its pins that clocks it closest to 40 ps ahead of the flip-flops' mean arrival
at FF. The constraints are read again after the tree, so that the port delays count from the mean arrival,
and scan_en is left free in the layout so that hold repair sees the shift paths into SE as well as SI.

A first database joined each SRAM clock pin straight to the chosen tree net. A sign-off run of the layout and
timing checks on it failed two items::

  FAIL  electrical   12 of 13 items passed, 429 s
          fail port_buffers: 21 ports meet logic with no buffer or pad between: in_keep[0], in_keep[10], in_keep[11], in_keep[12], in_keep[13] and 16 more
  FAIL  clocks       9 of 10 items passed, 891 s
          fail port_skew/func/SS/clk: 0.063892 ns (at most 0.05555), u_engine.u_lookup.u_t2_queue.slot_valid[2]$_SDFFE_PP0P_/CLK at 0.3442, mean 0.2803; 5 of 891 port registers over

The late port registers sat below a level-2 tree buffer that had taken the wires of two SRAMs, 67.8 fF with
a 154 ps slew, which delayed its whole branch. Two changes followed. Each SRAM now has a clock buffer of its
own that stands beside the tree buffer feeding it, so the long wire to the SRAM loads the new buffer and the
tree keeps its edges. Every port gets a buffer once scan_en is free.

============================================  =====================  =====================
Routed lane, extracted, SS and FF             SRAMs on tree nets     own SRAM buffers,
                                                                     port buffers (kept)
============================================  =====================  =====================
Setup WNS / TNS (SS)                          +89.7 ps / 0           +58.9 ps / 0
Hold WNS (FF)                                 +11.1 ps               +14.0 ps
Flip-flop mean clock arrival (SS / FF)        287.5 / 165.0 ps       266.2 / 156.9 ps
Port register furthest from the mean (SS)     63.9 ps                7.7 ps
Global route over the derated capacity        3 tracks               4 tracks
Router violations                             0                      0
Cell area                                     5,567 um2              5,526 um2
Utilization (no fill)                         54.1%                  53.9%
Cells / instances                             36,762 / 38,523        36,531 / 38,292
SLVT share                                    0.5%                   1.0%
============================================  =====================  =====================

Stage by stage, the kept flow gives these figures (setup at SS, hold at FF, slacks in ps):

=====================================  =======  =====  =======  =================================
Stage                                  WNS      TNS    Hold     Command
=====================================  =======  =====  =======  =================================
Placement, ideal clocks                +103.5   0      -11.9    ``make lane-place``
Clock tree, repaired                   +25.8    0      +14.4    ``make lane-cts``
Global route, before repair            -16.1    -115   +10.5    ``make lane-route``
Global route, repaired                 +51.7    0      +15.1    ``make lane-route``
Detailed route, extracted              +58.9    0      +14.0    ``make lane-route``
=====================================  =======  =====  =======  =================================

The tree stage is judged with scan_en free, so its worst paths run from scan_en to the clock gates' SE
pins at the functional period; the setup margin of 20 ps is what repair kept there. On the routed lane the
worst path runs from in_keep[3], whose input delay is 30% of the period, through the input buffer and two
hold buffers into the aligner's byte count. The global route's fullest cell, at (42, 59) um in the
band between the SRAM rows at the t1a column, needs 107% of what detailed routing can fill, and 0.4% of the
die is above 100%; only the 25% capacity cut is exceeded, on 4 edges with free tracks, and the detailed
route ends with no violation. Each stage takes under three minutes on eight threads.

The SRAM clock lead reached at FF is short of 40 ps for the north row, whose nearest tree nets are all
late. Hold repair pads those SRAM inputs instead. Leads in ps (positive is ahead of the flip-flops' mean):

=================  ==========  ==========  =================  ==========  ==========
SRAM (south)       SS          FF          SRAM (north)       SS          FF
=================  ==========  ==========  =================  ==========  ==========
t1a bank 0         76.9        38.3        t1a bank 2         45.6        11.2
t1a bank 1         67.7        32.9        t1a bank 3         30.9        -2.8
t2 bank 0          31.2        16.0        t2 bank 2          83.9        32.9
t2 bank 1          36.7        16.2        t2 bank 3          -3.5        -12.1
t1b bank 0         74.3        40.8        t1b bank 2         40.8        7.3
t1b bank 1         67.2        33.4        t1b bank 3         32.8        5.9
=================  ==========  ==========  =================  ==========  ==========

The kit's technology LEF has no antenna rules, so the antenna check has nothing to judge. The GDS is
streamed from the final DEF with the kit's cell layouts as instances; the SRAM has no drawn layout and stays
an empty cell. Every figure rests on the typical-only SRAM view with its 10% derate and is an estimate.
Picture: 06_lane_route.png (signal wiring on M2 to M6, grid straps on M5 and M6).

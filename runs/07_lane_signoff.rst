First sign-off of the routed lane
=================================

The whole sign-off ran once on the routed lane of record 06 (final DEF and GDS of the kept flow, eight jobs,
35 minutes). Every check of function, logic, timing, routing and the decks passed; the static IR drop failed
on both supplies, and the record check could not run because the project has no recorded figures for the
lane yet. The verdict was SIGNOFF FAIL::

  PASS  equiv        6 of 6 items passed, 329 s
  PASS  lvs          7 of 7 items passed, 449 s
  PASS  electrical   13 of 13 items passed, 461 s
  PASS  slack        36 of 36 items passed, 466 s
  PASS  clocks       10 of 10 items passed, 998 s
  PASS  routing      6 of 6 items passed, 1030 s
  PASS  gatesim      24 of 24 items passed, 1775 s
  PASS  drc          3 of 3 items passed, 1802 s
          note: the deck ran on 56 of the die's 276 windows; --seed draws others
          note: 23117 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  power        3 of 3 items passed, 1971 s
  FAIL  ir           0 of 2 items passed, 2102 s
          fail drop/VDD_LZ: 0.77229 % (at most 0.3), 5.41 mV at u_engine.u_resolve.fifo_bits[43]$_DFFE_PP_ (160.839, 32.13)
          fail drop/VSS: 0.77957 % (at most 0.3), 5.46 mV at clkbuf_leaf_84_clk (117.45, 50.22)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lzw_lane: run once with --record, and commit it
  SIGNOFF FAIL lzw_lane (not signed off): 26 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=================================  ==================  ==================
Figure                             Sign-off            Limit
=================================  ==================  ==================
Setup slack, func SS               +68.3 ps            0
Hold slack, func FF                +13.2 ps            0
Setup slack, scan_shift SS         +6.29 ns            0
Port register skew, func SS        7.7 ps              55.6 ps
Clock slew at registers (TT)       31.1 ps             60 ps
Router violations, DRC markers     0, 0                0
Power at the workload              26.0 mW             none
SRAM power (12 SRAMs)              18.8 mW             none
Static drop, VDD_LZ / VSS          0.77% / 0.78%       0.3%
Utilization (cells, taps, SRAMs)   53.9%               none
=================================  ==================  ==================

The worst setup path runs from in_keep[3] into the aligner's byte count, and the worst hold path from the
t1b index into a T1 valid bit's scan input. The drop is spread over the logic band between the SRAM rows and
the channels between facing SRAMs, 2 to 5 mV from the M6 straps; the worst point is in the t1b pin channel.
The lane grid feeds its M1 and M2 rails through 0.12 um M5 straps at a 10.8 um pitch, so most of the drop
lies in the rails between straps. The lane's share of the IR budget is 0.3%.

Two trials changed only the pitch of the M5 straps in the lane settings, rebuilt the lane from synthesis in a
scratch copy and ran the power and IR checks alone. They were not kept, because the grid belongs to the
placement stages on which the top's views rest.

====================  ==========  ==========  =========  ===========================================
M5 strap pitch        VDD_LZ      VSS         Setup SS   Worst point
====================  ==========  ==========  =========  ===========================================
10.8 um (kept)        0.77%       0.78%       +58.9 ps   logic in the t1b pin channel
5.4 um                0.48%       0.47%       +81.9 ps   tree buffer clkbuf_2_2__f_clk
3.6 um                0.35%       0.32%       +69.8 ps   tree buffer and SRAM clock buffer side by side
====================  ==========  ==========  =========  ===========================================

Both trials routed with no violation. At 3.6 um the drop left over the limit sits where large clock buffers
stand together, so the grid needs denser M5 straps and one more measure, wider straps or clock buffers kept
apart. Both IR items and the missing record stand in the pending list.

The SRAM power is the 1.5 mW of each SRAM that the configuration adds (18 mW), plus 0.8 mW of switching on
the read-data nets that the SRAMs drive, which the power report books to them.
Paths through the SRAMs rest on the typical-only view with its 10% derate and are estimates. The drc deck
ran on a sample of windows. A second whole run on the same database, with --record, wrote runs/signoff.csv. It
repeated every figure above and failed only because the pending row for the missing record no longer
had anything under it, so that row was removed; with it gone, only the IR drop stays open.

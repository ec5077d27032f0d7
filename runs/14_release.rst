Closure at RTL freeze and release 1.0
=====================================

This record closes the review of the signed-off layout of record 12 and releases both levels. Three weak
spots were fixed at their cause, and a clean clone of d00cd82 was then taken through ``make signoff`` with
the release bars.

What changed
------------

=======================================  ===========================================  ==========================================
Item                                     Record 12 (5a15edf)                          This release
=======================================  ===========================================  ==========================================
Nets across the lane column              71 nets 240 um long with no repeater, worst  repeater rows in every channel, no track
                                         slew 307.1 ps (96% of 320), with a third of  blocked; worst slew of those nets 112.6 ps,
                                         M4, half of M6 and all of M2 blocked in the  worst of the design 143.9 ps (record 13)
                                         channels
End-of-Information latency               18 cycles measured on a sample, worst case   16 cycles, the derived worst case, run by
                                         not derived; the tails case set reached 19   the latency run on both case sets, margin
                                         on that RTL                                  of two cycles
Lane utilization check                   reported 52.7% placed with no bound, so it   judged at placement against 53% within 2
                                         could not fail                               points: 52.7%, and fails at 57.91% and
                                                                                      47.49% on its bad inputs
Mutant survivors                         top 29 of 30 (an inverted gate clock,        top 30 of 30 with the clock gate check,
                                         argued only)                                 lane 30 of 30 (see below)
make test on a clean clone               32 min, routing the lane                     15 min (cc3e02b), on the placed lane's views
=======================================  ===========================================  ==========================================

The latency fix is the only change of the RTL since record 12 (commit 939d195). The tails case set, whose
strips end in each way that adds a cycle (Grebe-LZW Specification, Latency), measured 19 cycles on the RTL
before it: a strip's last word waited up to three cycles in the collector for the credits of the beat ahead
of it. The collector now has three credits and three landing words a lane, 2,200 cells more in the east
strip. The stage cycles measured on the bench stand beside the budget in the specification.

Two mutants were caught by better tests, the design unchanged. The inverted clock pin of a valid-bit
group's clock gate (top) is caught by a check bound to the kit's clock gate cell, which must run as an
extra bench because the design's own bench may not bind inside the design, so at a release the top's own
bench catches 29 of 30 (29 of 30 and 20 of 20). Lane mutant 25 (parent_known inverted), which the third credit had made
survive, is caught by a paced phase at the end of the backpressure run.

The release run
---------------

A first ``make signoff`` with ``--release --record`` together stopped at once on both levels (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own``). The figures were
then recorded in the same clone, by ``signoff run signoff/lzw_lane.toml --record`` and by the top's run with
``--record`` and every check but drc, and ``make signoff`` with ``SIGNOFF_FLAGS=--release`` compared every
figure with those rows. The lane's record run began while the clone stood at cc4dcff, before it was brought
to d00cd82, whose changes (the top's placement script and the specification) do not reach the lane. The top
was laid out again at d00cd82 before its record run. The lock check ran against the locked limits beside
the clone.

::

  ok      lane-layout (0 s)
  ok      top-layout (1 s)
  ok      lane-signoff (1269 s)
  ok      top-signoff (2375 s)
  ok      flat-timing (39 s)
  ok      clamp-check (16 s)
  ok      upf-check (10 s)
  ok      level-figures (11 s)
  ok      ir-maps (5 s)
  ok      ir-column (6 s)
  ok      crossing-slews (1 s)
  ok      gate-runs (19 s)
  ok      handoff (27 s)
  ok      gate-faults (13 s)
  ok      level-figures-faults (18 s)
  ok      upf-check-faults (30 s)
  ok      ir-column-faults (14 s)
  ok      handoff-faults (17 s)
  18 passed, 0 failed

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 627 s
          note: survivor 17 (all): the clock pin of g_lane[5] ... u_t2_valid.g_group[25].u_gate.u_icg inverted
  PASS  ir           3 of 3 items passed, 1229 s
  PASS  drc          3 of 3 items passed, 2368 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ====================  ====================  ====================
Figure                             Record 12             This release          Limit
=================================  ====================  ====================  ====================
Setup slack, lane, SS              +72.5 ps              +72.5 ps              0
Hold slack, lane, FF               +13.3 ps              +13.3 ps              0
Setup slack, top, SS (all modes)   +88.7 ps              +83.6 ps              0
Hold slack, top, FF (all modes)    +13.1 ps              +14.4 ps              0
Flat timing, SS / FF               +88.7 / +13.2 ps      +83.6 / +13.3 ps      0
Worst slew, top, SS                307.1 ps              143.9 ps              320 ps
Static drop, lane, VDD_LZ / VSS    0.21% / 0.18%         0.21% / 0.18%         0.3%
Static drop, top, VDD              1.31%                 1.41%                 2.1%
Static drop, top, VDD_LZ           2.02%                 2.02%                 2.1%
Static drop, top, VSS              1.93%                 1.85%                 2.1%
Drop across levels at 1.25 times   not judged            2.80% VDD_LZ          3%
Power, top at the workload         164.7 mW              165.5 mW              none
Lane latency / throughput          18 / 0.997            16 / 0.997            18 / 0.995
Mutants, top (own bench)           29 of 30, 20 of 20    29 of 30, 20 of 20    26 of 30, 14 of 20
Mutants, lane                      30 of 30, 20 of 20    30 of 30, 20 of 20    26 of 30, 14 of 20
Coverage, top lines / branches     1,223 / 469, 100%     1,238 / 473, 100%     90%
Die area, lane / top (um2)         26,681 / 280,000      26,681 / 280,000      26,700 / 280,000
Cells, top / all levels            20,541 / 240,705      24,598 / 244,762      none
SLVT share, all levels             0.87%                 1.12%                 25%
=================================  ====================  ====================  ====================

The project's own checks on this run:

=================  ==========================================================================================
Check              Result
=================  ==========================================================================================
Flat timing        every top mode passes at SS and FF on both runs' parasitics; setup +83.6 ps at SS, hold
                   +13.3 ps at FF
Clamps             558 lane outputs enter their own clamp gates directly; every lane power pin on VDD_LZ
UPF                7 domains, PD_TOP on in both table states; 558 lane outputs under 12 strategies on the
                   synthesized and the final netlist
Level figures      SLVT 0.52% lane, 6.47% top, 1.12% over all 244,762 cells; lane utilization 52.70% as
                   placed (54.01% routed); channels 6.48 um
Drop across both   worst sums at the workload's power 2.24% VDD_LZ (g_lane[5]), 2.04% VSS (g_lane[1]) and
levels             1.41% VDD, which scale to 2.80%, 2.55% and 1.76% at 1.25 times the power (limit 3%)
Crossing slews     434 nets in the channels or across the column, worst 112.6 ps at SS, none above 256 ps
Gate-level runs    reset known, lanes off, BIST on six lane netlists and the scan flush of all 26 chains
                   (4,494 shifts) pass
Hand-off           33 files in both levels' folders with a manifest
Bad inputs         the gate-level runs, the utilization, UPF, drop and hand-off checks each fail on every one
                   of their bad inputs
=================  ==========================================================================================


All figures rest on the SRAM's typical-only view with its 10% derate, and the SRAM's power is the
specification's 1.5 mW a macro, so timing through the SRAMs, power and drop are estimates. The top's
sign-off times the lanes by their Liberty views, and the flat timing by their own netlists and parasitics.
The drc deck's markers in rules that stock blocks break too are not judged by it. ``make model`` at the
release commit took 2 min 54 s (cc3e02b, whose model files are those of d00cd82). make test on a
clean clone of cc3e02b passed 13 of 13 steps in 15 min on seven cores.

Pictures: 14_top_route.png (the routed top), 14_ir_column.png (the worst drop across both levels at each
lane), and the drop maps 14_top_ir_VDD.png, 14_top_ir_VDD_LZ.png and 14_top_ir_VSS.png.

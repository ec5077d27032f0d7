Release 1.1: trials timed, hand-off SDC standing alone, release runs
=====================================================================

This record closes what record 15 left open. The metal-only trials are timed by sign-off and their ID is
read in gates, the hand-off SDC stands without the sign-off command's constraint helper and is checked
against sign-off, the level figures count the spare cells apart and a picture shows them, and the release
runs are made on a clean clone. It also reads the path behind the top's lower setup slack.

Unless a row names another run, figures are from the build of commit 078c9bc in the working tree
(``make lane-release top-release lane-routed-views`` and a whole ``signoff run`` of each level, lane first).
The release runs on the clean clone are under Release runs below.

The top's setup slack
---------------------

Release 1.0 closed the top at +83.6 ps. The release 1.1 top reads +43.9 ps at SS in sign-off. Its worst
path, as sign-off's ``timing/func/SS/setup.rpt`` gives it, runs from the input m_axis_tready, whose budget
gives the outside 550 ps of the 1,111 ps period, to ``u_collector.m_axis_tdata[71]``. Five hold buffers
stand in series behind the input (``hold8027``, ``hold8028``, ``hold4458`` to ``hold4460``), about 125 ps
at SS, before the input buffer's load reaches the collector's output registers. Their numbers suggest two
rounds of hold repair: the flow's figures fell from +40.8 ps after global routing to +32.0 ps after its
repair there. At FF the same input keeps +50.2 ps of hold slack, and the top's worst hold (+13.4 ps) lies
on other paths, so the repair added more delay than sign-off, one corner a session, needs. The hold margin
of the flow's repair and its several corners in one session are the likely cause; it has not been tried
whether removing one or two of the five buffers by an ECO keeps hold, since the release meets timing.

Hand-off SDC
------------

``make handoff-sdc`` writes one SDC for each mode of each level. Each names no path of the machine and
sources nothing, and gives each port delay against one register clock pin per clock
(``-reference_pin``), chosen nearest the mean clock arrival at SS, TT and FF at once. Arrival of the
chosen pin against the mean, in ps (the modes of each level choose the same pins):

==========  ===============================================================  ========  ========  ========
Level       Clock and pin                                                    SS        TT        FF
==========  ===============================================================  ========  ========  ========
lane        clk, ``u_engine.u_lookup.u_t2_valid.g_group[50].bits[21]``       +0.67     -0.21     -0.58
top         clk, ``u_collector.g_lane[2].third_keep[1]``                     +0.10     -0.10     +0.11
top         ring_clk, ``u_ring_bridge.ring_status[188]``                     +1.91     +1.54     +1.31
==========  ===============================================================  ========  ========  ========

``make handoff-sdc-check`` reads each file at SS and FF in an OpenSTA session without the helper, with
the hand-off netlist, SPEF and Liberty views, and times every path that sign-off reported from or to a
port. All ten checks passed within the stated 5 ps:

==================  ======  ==========  ===========  ============================  ============================
Level and mode      Corner  Port paths  Largest      Worst setup, sign-off /       Worst hold, sign-off /
                                        difference   hand-off (ps)                 hand-off (ps)
==================  ======  ==========  ===========  ============================  ============================
lane func           SS      940         3.34 ps      72.82 / 69.49                 55.14 / 53.27
lane func           FF      1,677       1.10 ps      389.87 / 389.91               14.81 / 13.71
lane scan_shift     SS      15,060      3.34 ps      6,295.12 / 6,291.79           48.97 / 47.11
lane scan_shift     FF      15,111      1.10 ps      6,612.17 / 6,612.21           14.81 / 13.71
top func            SS      1,573       0.60 ps      43.92 / 44.30                 41.58 / 41.52
top func            FF      1,686       0.28 ps      255.81 / 255.88               13.35 / 13.63
top lanes_off       SS      1,525       0.60 ps      43.92 / 44.30                 41.58 / 41.52
top lanes_off       FF      1,638       0.28 ps      255.81 / 255.88               13.35 / 13.63
top scan_shift      SS      10,779      0.60 ps      4,152.27 / 4,151.68           41.58 / 41.52
top scan_shift      FF      10,892      0.28 ps      5,016.16 / 5,016.16           13.35 / 13.63
==================  ======  ==========  ===========  ============================  ============================

The lane's 3.3 ps at SS is the difference in late arrival between the hand-off's pin and the pin that
sign-off chose for the SS session alone: their mid-points differ by 0.7 ps, but the early-late spread of
the two pins differs. ``make handoff-sdc-faults`` showed the check failing on each bad input:

====================================================  ==========================================================
Bad input                                             Seen
====================================================  ==========================================================
the top's func SDC of release 1.0                     does not stand alone (its ``source`` line)
the lane's func SDC of release 1.0                    does not stand alone (its ``source`` line)
no file                                               missing
the lane's func SDC with late input delays +10 ps     206 of 940 port paths differ by more than 5.0 ps
the lane's func SDC with its reference pin renamed    reading: pin not found
====================================================  ==========================================================

Metal-only trials
-----------------

Sign-off's slack check ran on each trial's own layout, in every mode at SS, TT and FF
(``make eco-trial-timing``, each with its own ``--out``), and passed 54 of 54 items on each. Its frozen
check (``signoff/grebe_lzw_trial.toml``) compared each trial with the release layout, keeping ports,
placement, base layers, pins, pin order and outline, and passed 6 of 6 items on each; its count of nets
rerouted holds the new nets too. The gate-level
runs read ID through the ring after reset and after one write frame (``make sim-id``), on the trial's top
netlist with six lane netlists.

===========================  =============  ==================  ==================
Figure                       Release 1.1    trial_version_03    trial_write_seen
===========================  =============  ==================  ==================
Setup at SS, func            +43.9 ps       +44.5 ps            +43.9 ps
Hold at FF, func             +13.4 ps       +13.4 ps            +13.4 ps
Setup at SS, scan_shift      +4,152.3 ps    +4,152.3 ps         +4,067.2 ps
ID after reset               0x4C5A0206     0x4C5A0306          0x4C5A0206
ID after a write frame       0x4C5A0206     0x4C5A0306          0x4C5A0306
Nets rerouted, new           (spares: 4,    2, 1                5, 2
                             30)
Sign-off's frozen check      not run        pass: 0 cells       pass: 0 cells
                                            changed, 3 nets     changed, 7 nets
                                            rerouted            rerouted
===========================  =============  ==================  ==================

The release column is the top's whole sign-off run. ``make sim-id-faults`` reads the release netlist
expecting trial_version_03's word and failed as it must ("ID after reset: register 00 reads 4c5a0206,
expected 4c5a0306"). The interface specification gave the ID reset value as 0x4C5A0208; the top has six
lanes, so the value is 0x4C5A0206, and the specification was corrected.

Spare cells in the level figures
--------------------------------

``make level-figures`` now counts the cells named ``spare_*`` apart. The cell counts include them.

=====================  ===================  ===================  ===================
Figure                 Lane                 Top                  All levels
=====================  ===================  ===================  ===================
Cells, of them spares  37,266, 572          24,467, 386          248,063, 3,818
Spares' share of core  0.24%                0.01%
Utilization, routed    54.24%               59.59%
Utilization, placed    52.70%
SLVT share             0.51%                5.93%                1.05%
=====================  ===================  ===================  ===================

The spares are added after routing, so the placed lane's utilization, which the specification judges,
does not change. ``make spare-pictures`` draws both release layouts with the spare cells highlighted:

.. image:: 16_lane_spares.png
   :width: 600
   :alt: the lane's release layout, its SRAMs in two rows, with the spare clusters in green spread over
         the west and east strips and the band between the rows

.. image:: 16_top_spares.png
   :width: 250
   :alt: the top's release layout, the lane column in the middle, with spare clusters in green along the
         west strip, the east strip and the north band

Release runs
------------

The release runs were made in clones of the repository beside it, so that the lock stood in place, each
with an empty build folder. A first pair of record runs in a clone elsewhere read the lock check as not
applicable, since no lock was there, and was repeated.

1. Records, clean clone of 65bb10e: ``make lane-release top-release lane-routed-views``, then
   ``signoff run --record`` on the lane and then on the top. Both gave SIGNOFF PASS (lane 28 passed,
   top 29 passed, lock among them). Their figures equal those that record 15 wrote into
   runs/signoff.csv, since the layouts are the same byte for byte (the DEF files of both levels have the
   same sha256 as the working tree's), so runs/signoff.csv did not change::

       SIGNOFF PASS lzw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS grebe_lzw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. ``SIGNOFF_FLAGS=--release THREADS=15 make signoff`` in the same clone: SIGNOFF PASS at both levels with
   the release bars, and 25 of 26 steps passed. Flat timing failed on 293 unconstrained endpoints, the
   clock pins of the spare flops, which a tie cell drives (44 a lane, 29 at the top). Commit 091bb81
   counts such registers apart; on the same netlists every mode then passed (+44.5 ps setup at SS,
   +13.3 ps hold at FF), and the constraints without the ring's output delays still fail with 51
   unconstrained endpoints::

       SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
       25 passed, 1 failed

3. ``make signoff`` with the release bars on a clean clone of 091bb81 failed at its first step:
   ``lane-routed-views`` from an empty build ran the lane's timing views before the release layout's
   parasitics were copied out of the ECO stage (the first clone had built them in one make call with the
   release targets). Commit 15d3f6f adds that prerequisite.

4. On a clean clone of 15d3f6f the lane's sign-off failed for want of the lane's final DEF, which only
   the release target writes; the sign-off script built the views alone. Commit 17b252d builds the
   release layout first.

5. ``SIGNOFF_FLAGS=--release THREADS=15 make signoff`` on a clean clone of 17b252d, with the lock in
   place and runs/signoff.csv as step 1 left it: SIGNOFF PASS at both levels with the release bars, and
   every step passed, flat timing, the hand-off and its SDC check, the trials, their timing and ID read,
   and every check's bad inputs among them. It took 62 minutes on 15 threads::

       SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
       26 passed, 0 failed

Figures of the release layouts, from the runs of steps 2 and 5, which built the same layouts:

=====================  ==================  ==================  ==================  ==================
Figure                 Lane, release 1.0   Lane, release 1.1   Top, release 1.0    Top, release 1.1
=====================  ==================  ==================  ==================  ==================
Cells                  36,694              37,266              24,598              24,467
Spare cells            none                572                 none                386
Cell area              5,545 um2           5,606 um2           3,545 um2           3,544 um2
Utilization, routed    54.0%               54.2%               59.6%               59.6%
Utilization, placed    52.7%               52.7%
Setup at SS            +72.5 ps            +72.8 ps            +83.6 ps            +43.9 ps
Hold at FF             +13.3 ps            +13.3 ps            +14.4 ps            +13.4 ps
Static drop, VDD_LZ    0.21%               0.21%               2.02%               2.02%
Static drop, VSS       0.18%               0.18%               1.85%               1.85%
Static drop, VDD                                               1.41%               1.42%
=====================  ==================  ==================  ==================  ==================

Across both levels the static drop at 1.25 times the lanes' power reads 2.80% VDD_LZ, 2.55% VSS and
1.78% VDD (release 1.0: 2.80%, 2.55%, 1.76%), the worst slew across the lane column 95.6 ps, and flat
timing +44.5 ps at SS and +13.3 ps at FF. The drop figures rest on the SRAM's estimated power. What the
ECO stage changed is in record 15: 572 cells added to the lane with 57 nets rerouted and 99.95% of the
wire kept, 386 to the top with 4 nets rerouted and 99.98% kept, and no instance moved at either level.
Without its spares the top holds 517 cells fewer than in release 1.0. The full flow was run again on the
revision RTL and the new lane views; which stage placed fewer cells was not read.

What is open
------------

- The top's setup margin, +43.9 ps against +83.6 ps in release 1.0; see The top's setup slack above.

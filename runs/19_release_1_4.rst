Release 1.4: hold buffers recovered at their causes on the lane and both tops
=============================================================================

Release 1.3 held 2,088 hold buffers in each lane, 1,410 in ``grebe_lzw``'s top and 1,820 in
``grebe_lzw8``'s, while sign-off left +13.3, +13.2 and +6.5 ps of hold at FF. Release 1.4 puts every hold
buffer in a class by the endpoint that it serves, measures the flow's hold estimate at each repair stage
against sign-off's extracted figure, and changes the layout scripts where the buffers arise. The
specification's interfaces, latency and throughput, the RTL and the testbench are release 1.3's; the bench
is locked and passes unchanged. No constraint changed: the 10 ps hold uncertainty, the port budgets and
the derates are as they were.

Sources. Release 1.3's figures come from its release build (the clean clone of 7a7348c, record 18) and from
the hold-classes scripts, run as ``make hold-classes`` runs them, on that build's layouts with the
fast-corner parasitics and per-instance power of its sign-off runs.
The trials below ran in the working tree's build, each timed by ``signoff run --only slack,electrical``
into a folder of its own; their layouts were not kept. Release 1.4's figures come from ``make signoff`` on a
clean clone of a0763c7 (Release runs below), whose layouts the working tree's build gave byte for byte.

Causes in release 1.3
---------------------

``make hold-classes`` follows each hold buffer along the worst hold path through its output at FF (scan_en
left free, as the repair sees it) and classes it by that path's ends: an SRAM input, a scan flop's SI or SE
(shift), a lane pin (the trunks, with or without a clamp), a top-level port, or register to register. The
slack is that of the path on sign-off's extracted parasitics at FF; "cts" and "gr" count the buffers that
the tree stage and the route stage put in; the power is sign-off's, per instance, on its workload.

=====  =====  =====  ========  ========  =========  =====  ===============  ========
Level  Class  Count  Area um2  Delay ns  cts / gr   Clamp  Slack worst/med  Power uW
=====  =====  =====  ========  ========  =========  =====  ===============  ========
lane   sram   106    9.4       1.69      106 / 0    0      +37.3 / +47.6    1.6
lane   scan   1,664  128.0     29.73     1,091/573  0      +14.7 / +27.0    16.1
lane   port   317    29.6      4.85      287 / 30   0      +15.4 / +20.5    7.7
lane   reg    1      0.1       0.01      0 / 1      0      +35.6            0.0
top    scan   234    18.9      3.66      130 / 104  0      +16.7 / +38.9    19.7
top    port   731    60.5      10.01     402 / 329  0      +15.9 / +41.7    85.1
top    trunk  396    34.4      5.89      0 / 396    396    +66.2 / +90.1    28.9
top    reg    49     4.1       0.70      19 / 30    0      +36.2 / +43.8    5.5
top8   scan   108    8.6       1.72      67 / 41    0      +19.1 / +27.9    4.9
top8   port   1,013  84.0      14.05     535 / 478  0      +6.5 / +33.5     173.9
top8   trunk  526    43.9      7.26      3 / 523    526    +91.0 / +106.4   34.9
top8   reg    173    13.5      2.49      0 / 173    0      +38.8 / +81.3    35.5
=====  =====  =====  ========  ========  =========  =====  ===============  ========

Three causes stand out.

- Shift paths in the lane (1,664 buffers). The chains were stitched by location in 12 um strips, so
  nearly every stage hopped to a flip-flop on another clock leaf. On one such path the capturing
  flip-flop took its clock 29.8 ps after the launching one at FF; QN's 39.7 ps less 9.4 ps of hold time
  and 10 ps of uncertainty then left about 1 ps, under the 15 ps margin. Within one leaf the same path
  keeps about 20 ps.
- Padding past the margin. The layout tool's hold repair keeps slack in hand at the ends that it mends.
  On release 1.3's ``grebe_lzw`` tree-stage database on global routes, the 138 ends under the 15 ps margin
  came out at a median of 47.6 ps (25.2 to 81.8) with 951 buffers; a clamp path from lane 2's out_data[62]
  at +14.3 ps took five buffers to +81.8 ps, and sign-off left it at +94.9 ps. Asked to aim the mended ends
  at the margin, the same repair put in 81 buffers, and the ends came out at 20.0 to 29.1 ps. The trunk
  class (396 and 526 buffers, sign-off slack +66 to +106 ps) and most of the port class are this padding.
- Margins not taken from the estimate's error. Each repair stage asked 15 ps over the 10 ps uncertainty,
  while the measured errors below call for less on some levels and more on others.

Estimate error by stage
-----------------------

For every endpoint under 40 ps in the earlier table, the later slack less the earlier (ps): from the tree
stage's placement parasitics to global routes on the same database (cts to ctsgr), and from the route
stage's global routes after its repair to sign-off's extracted parasitics at FF (gr to final). A negative
error is optimism, which the stage's margin must cover.

=====  ==============================  =============================
Level  cts to ctsgr: min, p1, p5, med  gr to final: min, p1, p5, med
=====  ==============================  =============================
lane   -9.7, -3.7, -1.6, +0.9          -9.5, -4.2, -2.5, -0.5
top    -14.7, -8.6, -3.7, +0.1         -7.9, -4.2, -2.7, -0.4
top8   -32.5, -8.4, -2.4, +0.1         -15.6, -9.8, -3.6, -0.4
=====  ==============================  =============================

The route stage's hold margin is 5 ps, the hold that the release asks at FF, less the most optimistic
gr-to-final error: 14.5 ps in the lane (15 kept) and 12.9 ps in ``grebe_lzw`` (13). The tree stage's adds
the 5th-percentile cts-to-ctsgr error, so that the route stage has few ends left: 17 ps in both. On
``grebe_lzw8`` the most optimistic error, -15.6 ps, lies on the stream inputs into the skid registers,
whose long wires from the input buffers the global routes read slower than sign-off extracts them, and
whose clock comes 44 to 50 ps after the tree's mean. Its own derivation gave 21 and 23 ps, but a tree
margin above the roughly 20 ps that a shift path keeps within one leaf asks a buffer on every shift path:
that trial took 2,908 buffers at the tree stage and 3,164 in all, with setup at +28.9 ps in the flow. The
derivative takes ``grebe_lzw``'s margins, and the end that global routes misread is closed on the extracted
wires (below).

Fixes
-----

Each fix was judged at the stage that it changes, from the flow's own figures there, and the layouts were
timed by sign-off's slack check before the next step.

1. Hold repair aims at the margin. The layout tool's option for it is given in the tools folder's hooks;
   the layout scripts pass the hold repair options on, so that plain OpenROAD runs them too.
2. Hold margins from the measured errors, as above, for the tree and route stages of each level.
3. Shift paths regrouped by clock leaf. Once the lane's clock tree stands, each of its four chains keeps
   its flip-flops and its first and last stages beside the ports, and the rest follow leaf by leaf, in the
   order of each leaf's mean place in the chain as stitched by location; buffers left without loads are
   removed. Paths between leaves fell from 994, 1,142, 1,122 and 1,312 to 142, 238, 305 and 254 (143, 239,
   306 and 255 leaves). The chains keep their lengths, so the flush stays at 1,711 shifts. The tops' own
   chains are not regrouped.
4. The lane's route stage reads its constraints again on global routes, as the tops' does since release
   1.2, so that its inputs count from the register nearest the mean arrival on those parasitics.
5. Setup margins at the sign-off bars. With the tree's 20 and the route stage's 10 ps, and hold repair
   now aimed at its margin, the lane's worst paths (in_keep[1] into the aligner's beat counters, through
   the port's hold buffer) came out at +46.9 ps by sign-off, under the lane's 60 ps; ``grebe_lzw``'s
   m_axis_tready paths came out at +70 ps in the flow, under its 100 ps. Release 1.3 had met both bars
   only because padding made these paths critical, and repair sped them up. The route stage now asks the
   level's bar and 5 ps: 65 ps in the lane, 105 in ``grebe_lzw`` and 75 in ``grebe_lzw8``. The lane's tree
   stage asked 65 ps too in one trial, which took its SLVT share to 2.4% there; it keeps 20 ps.
6. The SLVT share held at the route stage. Repair on global routes towards those margins took the lane
   from 0.4 to 0.8% SLVT and ``grebe_lzw`` from 3.0 to 6.5%, over release 1.3's 0.5 and 6.1%. The route
   stage now gives its repair no SLVT cells; the share stays at or under what the tree stage left.
7. Hold closed on the extracted wires. With the margins at the error and no padding, two ends that
   global routes had read with margin failed sign-off's slack check by a fraction of a picosecond:
   scan_in[24] into ``u_distributor.bist_started[0]`` at SS in ``grebe_lzw`` (-0.1 ps), through a slew
   buffer on a long wire, and scan_in[3] into lane 0's scan_in[3] at FF in ``grebe_lzw8`` (-0.7 ps). The
   release change set, which runs on the routed layout, now reads the constraints on its extracted wires
   and, in all-layer mode, repairs hold to a floor of its level: 5 ps less the most optimistic error of
   the flow's extraction against sign-off's at FF on the same endpoints (-3.2 ps in the lane, -5.4 ps in
   ``grebe_lzw``, -9.4 ps in ``grebe_lzw8``, the skid registers again), so 9, 11 and 15 ps, with setup kept
   at the level's bar and 5 ps. At SS the flow's extraction reads these paths slower than sign-off's
   (scan_in[24] at -11.1 against -0.1 ps), so the same floor covers SS. The repair removes the fill first,
   so that it finds free sites (the lane's rows are full), and the cells that it resizes or moves are
   legalized and routed again with the new ones.

Trials, each timed by sign-off's slack check (setup at SS, hold at FF, worst over the modes):

========================================  ================  =================  =================
Trial                                     Lane              ``grebe_lzw``      ``grebe_lzw8``
========================================  ================  =================  =================
Fixes 1 to 4, setup margins 20 and 10 ps  +46.9 / +11.4 ps  (not timed)        (not timed)
Lane fixes 1 to 6; tops fixes 1 to 4      +96.0 / +9.4 ps   +123.0 / -0.1 ps   +99.5 / -0.7 ps
Fixes 1 to 7 (release 1.4's scripts)      +96.0 / +14.1 ps  +146.8 / +10.4 ps  +114.8 / +12.2 ps
========================================  ================  =================  =================

Release 1.4 by class
--------------------

From the release run of record (``make hold-classes`` in ``make signoff``, with the record run's parasitics);
the power column comes from the same run's per-instance power, read again with the report's ``--power``
(commit 5267e6e, which came after the release commit and changes no layout). "eco" counts the buffers that
the release change set's routed repair put in.

=====  =====  =====  ========  ========  =============  ===============  ========
Level  Class  Count  Area um2  Delay ns  cts / gr/ eco  Slack worst/med  Power uW
=====  =====  =====  ========  ========  =============  ===============  ========
lane   sram   93     8.2       1.49      93 / 0 / 0     +36.0 / +43.4    0.1
lane   scan   251    18.6      4.43      225 / 25 / 1   +14.7 / +26.5    4.8
lane   port   309    27.7      4.54      295 / 14 / 0   +13.6 / +19.2    7.1
top    scan   233    18.0      3.72      224 / 9 / 0    +11.7 / +27.9    15.3
top    port   615    55.8      9.14      473 / 142 / 0  +11.2 / +22.5    80.9
top    reg    9      0.8       0.13      4 / 5 / 0      +24.1 / +30.6    1.4
top8   scan   301    23.1      4.89      277 / 19 / 5   +14.0 / +27.4    17.9
top8   port   525    47.2      7.80      413 / 30 / 82  +15.7 / +23.2    81.5
top8   trunk  9      0.7       0.16      0 / 3 / 6      +15.2 / +21.0    0.0
top8   reg    27     2.3       0.39      26 / 1 / 0     +21.6 / +27.1    2.8
=====  =====  =====  ========  ========  =============  ===============  ========

Hold buffers by level, counted by ``make hold-buffers`` on the release layouts:

==============  ===========  ===========  =============  =================
Level           Release 1.3  Release 1.4  Target         Area, 1.3 to 1.4
==============  ===========  ===========  =============  =================
lane            2,088        653          at most 1,044  167.1 to 54.5 um2
``grebe_lzw``   1,410        857          at most 911    117.9 to 74.5 um2
``grebe_lzw8``  1,820        862          at most 1,215  150.0 to 73.3 um2
==============  ===========  ===========  =============  =================

The estimate's errors on the release layouts, as above (ps):

=====  ==============================  =============================
Level  cts to ctsgr: min, p1, p5, med  gr to final: min, p1, p5, med
=====  ==============================  =============================
lane   -6.9, -2.1, -0.6, +0.7          -9.2, -3.8, -2.3, -0.6
top    -22.0, -16.8, -8.1, +0.0        -20.1, -6.0, -3.1, -0.4
top8   -33.6, -5.3, -2.1, +0.0         -23.5, -11.1, -3.1, -0.3
=====  ==============================  =============================

The lane's errors stay within its margins. The tops' largest gr-to-final errors lie on shift paths and
trunk ends that the route stage left near its margin, which the routed repair then closed to its floor: the
release run's worst hold at FF is +10.4 ps in ``grebe_lzw`` and +12.2 ps in ``grebe_lzw8``.

Before and after
----------------

Sign-off of the record runs: release 1.3's on the clean clone of 7a7348c, release 1.4's on the clean clone
of a0763c7. Setup at SS and hold at FF are the same in func and lanes_off at every level; scan_shift is
given apart. Power is sign-off's on the workload at TT, with the SRAM's typical-only view (estimates).

============================  ===================  ===================  ===================
Figure (1.3 to 1.4)           Lane                 ``grebe_lzw``        ``grebe_lzw8``
============================  ===================  ===================  ===================
Setup at SS, func, lanes_off  +72.8 to +96.0 ps    +114.5 to +146.8 ps  +80.3 to +114.8 ps
Setup at SS, scan_shift       +6,295 to +6,318 ps  +4,140 to +4,182 ps  +4,356 to +4,143 ps
Hold at FF, every mode        +13.3 to +14.1 ps    +13.2 to +10.4 ps    +6.5 to +12.2 ps
Hold at SS, every mode        +35.9 to +38.6 ps    +42.0 to +41.3 ps    +39.3 to +43.6 ps
Flat timing, SS / FF          (level's own)        +99.3 / +13.2 to     +80.1 / +6.5 to
                                                   +117.5 / +10.4 ps    +113.6 / +12.3 ps
Power                         25.890 to 25.876 mW  165.40 to 165.17 mW  220.47 to 220.07 mW
Internal                      4.051 to 4.043       6.703 to 6.593       8.712 to 8.594
Switching                     3.829 to 3.823       3.323 to 3.312       4.583 to 4.451
Leakage                       0.0107 to 0.0099     0.0321 to 0.0146     0.0578 to 0.0228
Clock                         1.646 to 1.644       2.519 to 2.438       3.266 to 3.239
Sequential                    2.910 to 2.899       5.185 to 5.180       6.564 to 6.557
Combinational                 2.558 to 2.561       2.355 to 2.302       3.522 to 3.272
Macro                         18.776 to 18.772     155.339 to 155.254   207.118 to 207.005
Hold buffers' own power       25.4 to 12.0 uW      139.3 to 97.6 uW     249.2 to 102.2 uW
Cell area                     5,606.3 to 5,503.3   3,585.1 to 3,542.4   4,663.9 to 4,590.1
                              um2                  um2                  um2
Utilization, routed           54.24 to 53.85%      59.61 to 59.59%      60.43 to 60.41%
Placed cells                  37,266 to 35,995     25,003 to 24,181     32,586 to 31,368
SLVT share, level             0.51 to 0.27%        6.08 to 1.12%        8.25 to 1.60%
Static drop, VDD              (none)               1.59 to 1.45%        1.89 to 1.69%
Static drop, VDD_LZ           0.2146 to 0.2164%    2.02 to 2.02%        2.01 to 2.01%
Static drop, VSS              0.184 to 0.182%      1.85 to 1.85%        1.94 to 1.94%
Drop across levels at 1.25    (at the tops)        2.80, 2.55, 1.99 to  2.78, 2.66, 2.36 to
times (VDD_LZ, VSS, VDD)                           2.80, 2.54, 1.82%    2.78, 2.65, 2.11%
============================  ===================  ===================  ===================

At the tops the macro power is the lanes' (six and eight times the lane's own). The lane's
utilization as placed stays 52.70%, its outline and SRAM places as release 1.3's. Throughput and latency
come from the locked bench, which passed in the record run's sign-off at every level; their figures were
not read again for this record. The chains keep their lengths, so the flush stays 1,711 shifts, and the
gate-level flush runs passed in the record run. The share of the saving that the hold buffers' own power
explains, by class (uW, 1.3 less 1.4):

=====  ====  =====  ====  =====  ====  ==============
Level  sram  scan   port  trunk  reg   of the level's
=====  ====  =====  ====  =====  ====  ==============
lane   1.5   11.3   0.6   0      0     13.4 of 14.2
top    0     4.4    4.2   28.9   4.1   41.7 of 224.5
top8   0     -13.0  92.4  34.9   32.7  147.0 of 397.7
=====  ====  =====  ====  =====  ====  ==============

The rest of the tops' saving is the lanes' (macro, -0.085 and -0.113 mW), the leakage of the SLVT cells
that the route stage no longer chose (-0.018 and -0.035 mW) and the clock (-0.081 and -0.027 mW). The
derivative's shift class grew from 108 to 301 buffers; its chains, stitched by location, are not
regrouped, and the cause of the rise on this layout was not read.

Limiting paths and what would go further
----------------------------------------

- Lane: setup +96.0 ps from in_keep[11] into ``u_aligner.beat_count[2][2]``, through the adders that count
  a beat's bytes; hold +14.1 ps at FF from in_keep[3] into ``u_aligner.beat_keep[1][3]``. Its 251 shift
  buffers are the transitions between leaves; ordering the leaves by arrival at FF, later ones first,
  would take most of them at the cost of longer shift wires. Its 93 SRAM buffers need the SRAM clock
  change under Not done. The VDD_LZ drop rose by 0.01 mV (0.2146 to 0.2164%, at sram_clock_10's buffer)
  and stays under its 0.3%.
- ``grebe_lzw``: setup +146.8 ps from m_axis_tready into the collector's output register; hold +10.4 ps at
  FF on a shift path in the distributor's BIST registers, at the routed floor's aim. 615 port and 233
  shift buffers remain; the first come from the inputs' zero minimum delay against registers clocked after
  the tree's mean, which a tree balanced at FF would shrink, the second from the chains' hops between
  leaves.
- ``grebe_lzw8``: setup +114.8 ps from m_axis_tready; hold +12.2 ps at FF from a lane's reset register into
  ``u_distributor.lane_in_data[733]``'s SI. The skid registers still take their clock 44 to 50 ps after the
  tree's mean; clocking them at the mean would take most of the 525 port buffers.


Not done
--------

- The SRAM clocks' lead and a later clock for the registers that launch write data and masks: the SRAM
  class fell from 106 to 93 buffers a lane (8.2 um2) with the other fixes, and sign-off leaves them at
  +36.0 ps at worst. A lead closer to the address pins' own limit, or write-data registers on a later leaf,
  would take most of them; both change the tree stage's SRAM clock step and its timing at SS, and were
  left for a later release.
- The tops' own scan chains are stitched by location as before: their shift class holds 233 buffers in
  ``grebe_lzw`` and 301 in ``grebe_lzw8``. Regrouping them by leaf, as in the lane, would take most of them.
- The lanes' clock pins are balanced against the top's registers at SS, not at FF, and the collector's
  leaves are not moved towards the tree's mean. On ``grebe_lzw8``'s release 1.4 layout the lanes come 33
  to 59 ps after the top's mean at SS and 10 to 30 ps at FF (finish stage's report). The trunk class, which that balance would serve, fell from
  396 and 526 buffers to none in ``grebe_lzw`` and 9 in ``grebe_lzw8`` with the padding gone, so the balance
  was not changed.

Release runs
------------

The release of record runs on a clean clone of a0763c7 beside the project, with the lock in place and an
empty build folder: ``SIGNOFF_FLAGS=--record THREADS=15 make signoff`` and, on the same build,
``SIGNOFF_FLAGS=--release THREADS=15 make signoff``.

The record run took 137 minutes (21:04 to 23:21) and passed 69 of 69 steps, the new ones being
top8-unchanged, hold-classes and hold-classes-faults::

    SIGNOFF PASS lzw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grebe_lzw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grebe_lzw8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It rewrote runs/signoff.csv (committed with this record). Each level's layout matched the digests that
``tests/cases/*_layout/release_1_4.digest`` give, from the working tree's build:

==============  ====================================  ====================================
Level           Release 1.4: DEF, GDS (sha256)        Release 1.3: DEF, GDS
==============  ====================================  ====================================
lane            d6db2808f1f6..., de021f4b939e...      d266666693d2..., 7174901da62d...
``grebe_lzw``   16262d88eb64..., d1a45099a76f...      87f3025d2477..., d9586d141ab4...
``grebe_lzw8``  0e325102a307..., 3d10eb35ce13...      5aae33b6b5c5... (DEF)
==============  ====================================  ====================================

The spares change set ran on each new layout (it is the release change set), and both metal-only trials
on ``grebe_lzw``'s new release layout, proved equal to their changed RTL with the base-layer comparison
and sign-off's slack check passing (eco-trials and eco-trial-timing steps). The picture
``19_top8_route.png`` is the derivative's routed release layout from this run.

The run with --release on the same build took 110 minutes (23:21 to 01:11) and passed 69 of 69 steps,
with every own check and its bad inputs passing and each level held to release 1.4's digests::

    SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_lzw8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.4 is signed off at a0763c7.


Release 1.3: the eight-lane derivative grebe_lzw8 beside the six-lane release
=============================================================================

The specification's nominal configuration is eight lanes, 96 SRAMs as placed and eight bytes a cycle at
s_axis. Release 1.3 adds a second top level, ``grebe_lzw8``, which places eight copies of the unchanged
lane in a taller outline, while ``grebe_lzw`` stays release 1.2's layout byte for byte. This record gives
how the derivative is built from one source, its floorplan and trunks, the clock tree's balance, the grid
at the lanes' supply nodes, its scan chains, the comparison of both tops, its limiting paths and the
release runs.

Unless a row names another run, the derivative's figures come from the working tree's build at e5ef4f2
(``make top8-release`` with 10 to 15 threads) and from ``signoff run --record`` of grebe_lzw8 on that
layout (every check but DRC, LVS, coverage and mutants, commit 5c3b401). The trials named below ran in a
build folder of their own (``make top8-... TOP8=build/top8_trial``) and were not kept. The release runs
on clean clones are under Release runs; the release of record, on a clean clone of 7a7348c, read every
figure of the tables below again unchanged, the grid's M8 slivers being all that its layout changed.

One source, two tops
--------------------

The top's own clk scan chains became a parameter of the top (CLK_CHAINS, 3 by default), and
``scripts/derive_top.py`` writes ``rtl/derivative/grebe_lzw8.sv`` from ``rtl/top/grebe_lzw.sv`` with the
module name and two defaults changed (NUM_LANES = 8, CLK_CHAINS = 5); ``make test`` fails if the file
differs from what the script writes. ``flow/flow.mk`` makes the targets of both tops from one template
(``top-*`` in ``build/top``, ``top8-*`` in ``build/top8``), and every layout script is shared: the level's
own settings come from ``flow/top/grebe_lzw8.tcl`` over ``flow/top/setup.tcl``. After every shared change
``make top-release`` rebuilt ``grebe_lzw`` and ``make top-unchanged`` found its DEF and GDS (time stamps
zeroed) equal to release 1.2's (sha256 87f3025d2477... and d9586d141ab4...). The lane's build is shared
and ``make lane-unchanged`` holds it to release 1.1's digests.

Floorplan, pins and chains
--------------------------

The floorplan script derived 350 x 1,050 um from eight lanes of 116.640 um with channels of 6.48 um (column
978.48 um, from y = 2.16 to 980.64 um); the top synthesized to 20,795 cells (16,413 for six lanes). A first
placement with four clk chains of the top's own put 1,843 clk flip-flops in the west strip and 3,793 in the
east, so two east chains would have held 1,897, above a lane chain's 1,647: the derivative takes five
(4N+6 = 38 scan ports), 918 and 917 in the west strip and three of 1,267 in the east, and the ring_clk chain
of 436. The chains' port spans are derived from the column's height ("auto" in the settings), and the
floorplan check holds them there; its bad input moves the north-east chain to the west edge and fails.

With the lane chains' ports on the north edge, as in ``grebe_lzw``, the scan outputs of lanes 6 and 7,
which the functional modes time too (10% of the period), ran about 900 um and missed by 39.4 ps on global
routes, and the route stage stopped before detailed routing. Their ports now stand beside their lanes,
scan_in on the west edge and scan_out on the east, within the lane's height; the next run routed clean
with +107.9 ps on the route stage's estimate.

Trunks
------

``make top8-trunks`` (placement estimates, ideal clocks) gives the reach from the placed pins and lane pins
and each stage's worst setup at SS and hold at FF:

=====================  =============  =============  ==========  ========
Stage                  Launch y (um)  Capture y      Setup, SS   Hold, FF
=====================  =============  =============  ==========  ========
distributor broadcast  488 to 585     488 to 585     +711.6 ps   +24.2 ps
distributor lane port  488 to 585     157 to 819     +263.2 ps   +21.0 ps
into the lanes         157 to 819     lane pins      +123.6 ps   +88.3 ps
out of the lanes       lane pins      316 to 584     +278.0 ps   +130.8 ps
collector landing      316 to 584     466 to 548     +256.1 ps   +21.9 ps
collector output       466 to 548     480 to 514     +161.4 ps   +27.0 ps
=====================  =============  =============  ==========  ========

West: pins at y = 521.9 um, the lanes' in_* pins from 46.5 to 934.7 um, so the trunk reaches 475 um south
and 413 um north; east: 515.5 um, 47.1 to 916.1 um, 469 and 401 um (``grebe_lzw``: 360 and 282, 349 and
274 um). Both trunks meet with their two stages, so none was added and the End-of-Information latency
stays 16 cycles. A trial that moved each lane port stage level with its lane's pins took the route stage's
setup from +107.9 to +43.0 ps (the collector's first stage missed by 56.2 ps at placement, its valid and
credit logic staying at the arbiter) and its repair inserted 2,222 hold buffers against 1,603; the option
stays off.

Clock tree at SS and FF
-----------------------

Release 1.2's lanes came 3 to 11 ps before the top registers' mean at FF and its hold buffers rose from
911 to 1,410. The finish stage now reports each lane's clock pin against the top's mean at SS and FF on the
extracted wires (the lane's own insertion 308.0 ps at SS, 174.7 ps at FF). Three forms were built through
the finish stage on the same placement:

================================  ================  ================  ============  ============
Clock tree                        Lanes' late, SS   Lanes' late, FF   Hold buffers  Setup, finish
================================  ================  ================  ============  ============
skew bound 30 ps (as grebe_lzw)   +16.5 to +43.1    -3.8 to +24.4     1,603         +97.2 ps
skew bound 15 ps                  +23.5 to +38.4    +3.0 to +15.8     1,534         +74.8 ps
lanes asked 25 ps earlier         -1.4 to +9.0      -10.2 to -2.9     2,769         +55.3 ps
================================  ================  ================  ============  ============

A lane early at FF costs hold delay on its outputs into the collector, as release 1.2 showed; the longest
hold chain ran from the earliest lane (lane 3) into ``u_collector.g_lane[3].word_*``. The derivative keeps
the 15 ps bound. On its release layout, after the grid change below moved the tree again, the lanes come
19 to 34 ps after the top's mean at SS and 8 to 16 ps at FF, none early, and the top holds 1,820 hold
buffers.

Grid at the lanes' supply nodes
-------------------------------

Sign-off draws each lane's current at one node joined to its supply pins; six lanes gave a worst VDD_LZ
drop of 2.02% at the southern lane. With the six-lane grid scripts unchanged the derivative read as in the
first row; each later row is sign-off's static drop check alone (``--only ir``, own output folder) on the
layout rebuilt with that grid, the last on the release layout:

=====================================================  =============  =============  =======
Grid                                                   VDD_LZ, worst  VSS, worst     Lane 0
=====================================================  =============  =============  =======
as grebe_lzw (M8 at 25 um a net)                       2.37%          1.88%          2.37%
VDD_LZ straps over the pads across the north edge      2.14%          (not read)     2.14%
and the M8 mesh from an offset of 1.5 um               2.05%          2.29%          1.69%
M8 at 24.624 um (a fifth of the lane pitch), offset 6  2.01%          1.94%          1.64%
=====================================================  =============  =============  =======

The first cause was the bump row at y = 975 um, whose pads reach across the column's north edge (980.64
um): the VDD_LZ straps ended at the top lane's last M8 strap (958.96 um) and the north band's VDD straps
began at 982.72 um, so three VDD_LZ bumps of the chessboard landed on no strap and were taken as VSS. The
power grid stage now carries the VDD_LZ straps over those pads and starts the VDD straps, vias and pins
2 um clear; ``grebe_lzw`` has no such row. The second was the M8 mesh: VDD_LZ, VSS and VDD in turn, one
strap of each a pitch, against lanes 123.12 um apart, so the lanes met the mesh at eight phases, and the
top lane's M7 straps crossed four VDD_LZ straps against five. An offset that mended VDD_LZ for every lane
left four lanes with four VSS straps; at a fifth of the lane pitch every lane meets the mesh as the
southern lane does. A trial that also gave the row's other two bumps to VDD_LZ moved lane 0 by 0.1 mV
and was dropped. The last grid's drops by lane, in mV at the workload's power (sign-off of the record):

=======  =====  =====  =====  =====  =====  =====  =====  =====
Rail     0      1      2      3      4      5      6      7
=======  =====  =====  =====  =====  =====  =====  =====  =====
VDD_LZ   11.51  12.77  12.80  12.21  11.75  13.05  13.15  14.09
VSS      11.84  11.70  10.52  12.34  13.16  13.60  12.95  12.01
=======  =====  =====  =====  =====  =====  =====  =====  =====

The top's VDD_LZ total is 207.1 mW for eight lanes of 25.89 mW each, the lanes' own sign-off power
(review row D3); the block draws 220.5 mW.

The two tops
------------

``grebe_lzw`` is release 1.2's layout (record 17); the derivative's figures are from the record's
sign-off run and from the own checks with ``CHECK_LEVEL=grebe_lzw8`` on the same layout, except the
rows marked (release), which come from the release run below.

==================================  =========================  =========================
Figure                              ``grebe_lzw``              ``grebe_lzw8``
==================================  =========================  =========================
Outline                             350 x 800 um               350 x 1,050 um
Utilization of the top, routed      59.6%                      60.4%
Lanes, SRAMs                        6, 72                      8, 96
Top cells (spare cells)             25,003 (386)               32,586 (490)
Cells, all levels (spare cells)     248,599 (3,818)            330,714 (5,066)
Placed instances, top with fill     380,712                    489,847
SLVT share, top / all levels        6.08% / 1.07%              8.25% / 1.27%
Setup at SS, func and lanes_off     +114.5 ps                  +80.3 ps
Setup at SS, scan_shift             +4,140.3 ps                +4,355.7 ps
Hold at FF, every mode              +13.2 ps                   +6.5 ps
Flat timing, SS / FF                +99.3 / +13.2 ps           +80.1 / +6.5 ps (release)
Static drop, top: VDD, VDD_LZ, VSS  1.59%, 2.02%, 1.85%        1.89%, 2.01%, 1.94%
Drop across levels at 1.25 times    2.80%, 2.55%, 1.99%        2.78%, 2.66%, 2.36%
(VDD_LZ, VSS, VDD)
Slew across the column              104.0 ps                   100.2 ps (release)
Smallest lane, bytes a cycle        0.997 (0.999 random data)  0.997 (0.998 random data)
Sum over lanes, random data         5.998 bytes a cycle        7.996 bytes a cycle
End-of-Information latency          16 cycles                  16 cycles
Hold buffers, top (area)            1,410 (117.9 um2)          1,820 (150.0 um2)
Top scan chains (clk; ring_clk)     1,494, 1,468, 1,468; 346   918, 917, 1,267 x 3; 436
Scan ports, flush                   28, 1,711 shifts           38, 1,711 shifts
Power, block (lanes)                165.4 mW (155.3)           220.5 mW (207.1)
==================================  =========================  =========================

Over all levels the derivative places 330,714 cells, against the plan's 191,000, which assumed a smaller
lane; at the planned size corrected in record 00 (about 37,300 a lane as placed) eight lanes and the top
come to about 330,000. The hold buffers are counted by ``make hold-buffers``; the derivative's longest
run of them, seven, lies between m_axis_tready and ``u_collector.fire``. The throughput rows come from
the sign-off bench's random-data run, whose log gives each lane's bytes in the 8,192-cycle window: 8,178
to 8,203 for the derivative's lanes (65,507 in all, 7.996 a cycle, which at up to 12 bits a byte asks up
to 96 of m_axis's 128 bits), 8,183 to 8,195 for grebe_lzw's (49,133, 5.998 a cycle). The smallest lane
over all sustained runs is 0.997 on both tops.

Limiting paths
--------------

Sign-off's worst setup paths at SS in func run from m_axis_tready into the collector's output register
(``u_collector.m_axis_tdata[57]`` and the other data bits, +80.3 to +84.4 ps), as in ``grebe_lzw``
(+114.5 ps there): m_axis_tready comes at 550 ps of the period from the mean clock arrival and steers
every output bit. The taller column puts the collector's registers further from the east pins' middle
and the top's tree, whose mean arrival at SS is 560 ps against 517 ps, later against the ports' budget.
The worst hold paths at FF run from s_axis_tdata and s_axis_tkeep into the skid buffer's spare word
(``u_distributor.spare_data[4]``, +6.5 ps): the skid registers beside the west pins take their clock
later than the top's mean, from which the port's zero minimum delay counts, and the route stage repaired
them to its 15 ps margin on global routes. Both are port paths, and the derivative keeps the port budgets
of ``grebe_lzw``. The worst scan_shift setup path runs from ring_in_addr[1] to ``u_ring.ring_out_data[8]``
(+4.36 ns of the ring's 4 ns budget).

Release runs
------------

The first release run, ``SIGNOFF_FLAGS=--release THREADS=15 make signoff`` on a clean clone of 2948fe4
beside the project, with the lock in place and an empty build folder, took 110 minutes and passed 65 of
66 steps::

    SIGNOFF PASS lzw_lane (lane-signoff step)
    SIGNOFF PASS grebe_lzw (top-signoff step)
    SIGNOFF FAIL grebe_lzw8 (not signed off): 29 passed; failed: drc
      fail rule/M8.S.5: 2 of 'Min. spacing between two M8' ... at (174.80, 862.60) in grebe_lzw8,
      (174.80, 247.00) in grebe_lzw8; stock blocks have none
    65 passed, 1 failed

The two markers lay at channel edges, where the grid clipped core M8 straps of VDD_LZ and VSS to 0.1 um
slivers 60 nm apart; at the 25 um pitch the clips had been 0.4 um wide. The power grid stage now removes
M8 slivers under 0.3 um with their vias (commit 2a0423c: 9 slivers, 216 shapes; the grid checks every net
connected), and ``grebe_lzw``, whose narrowest clip is 0.4 um, is untouched. On the rebuilt derivative
(DEF sha256 5aae33b6b5c5...), sign-off's DRC check alone passed, 0 markers judged, in two runs with their
own output folders: the default draw of 735 of the die's 3,675 windows (2,889 s) and ``--seed 2``, another
735 (3,454 s). The deck runs on a fifth of the windows in each; the rest of the die had no DRC run.

The release of record is the run of ``make signoff`` on a clean clone of 7a7348c, with the lock in place
and an empty build folder, first with ``SIGNOFF_FLAGS=--record`` and then, on the same build, with
``SIGNOFF_FLAGS=--release`` (``THREADS=15``). The record run took 120 minutes and passed 66 of 66 steps;
it rewrote runs/signoff.csv with the same figures as the committed file, so the file is unchanged. The
release run took 105 minutes (the layouts were already built) and passed 66 of 66 steps::

    SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_lzw8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      PASS  record  17 of 17 items passed (grebe_lzw8; 17 of 17 grebe_lzw, 16 of 16 lzw_lane)
      PASS  drc     3 of 3 items passed, 1733 s (grebe_lzw8)
      PASS  lvs     7 of 7 items passed, 671 s (grebe_lzw8)
    66 passed, 0 failed

Both runs built the same layouts: the derivative's DEF is the working tree's (5aae33b6b5c5...), and
``top-unchanged`` and ``lane-unchanged`` found ``grebe_lzw``'s DEF and GDS equal to release 1.2's and the
lane's to release 1.1's. The derivative's figures in the tables above are those of the release run too:
setup +80.3 ps at SS and hold +6.5 ps at FF in every mode, flat timing +80.1 ps and +6.5 ps, crossing
slews 100.2 ps at worst, drop across levels 2.78% VDD_LZ, 2.66% VSS and 2.36% VDD, 1,820 hold buffers,
32,586 top cells with 490 spares and 330,714 over all levels, 8.25% SLVT at the top, and 220.5 mW.

A clean clone of ac1bca2 ran ``.ci/run`` with an empty home folder on seven cores, beside the release
run: 21 of 21 steps in 811 seconds (13.5 minutes).

What is open
------------

- Sign-off's DRC runs the deck on a fifth of the die's windows; two draws passed on the derivative's
  release layout, and the rest of the die had no DRC run.
- The derivative's hold at FF is +6.5 ps (s_axis into the skid buffer), below the route stage's 15 ps
  margin; its hold buffers number 1,820.
- The derivative's east clk chains have their ports at the ends of the column's thirds, up to about
  300 um from their first flip-flops, which gather around the collector.
- The derivative's bench takes 32 to 37 s of the 40 s that sign-off's guide gives its twelve runs
  together.

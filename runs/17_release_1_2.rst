Release 1.2: balanced top scan chains, the top's setup margin restored at its cause
===================================================================================

Release 1.1 left two things that would hold up a chip team at hand-off: the top's single clk scan chain,
which set the tester's shift count at 2.6 times a lane chain's, and the top's setup slack, which fell from
+83.6 ps (release 1.0) to +43.9 ps behind hold buffers that sign-off at FF did not need (record 16). This
record gives the chain split, the cause of the extra hold delay and its fix in the flow, the hold buffers
of both levels before and after, the path that limits the top now, and the release runs.

Unless a row names another run, figures are from the build of the working tree at commit 00d9cf5, whose
flow, constraints and RTL are those of the release commit (``make top-release`` with 15 threads, then
``signoff run`` of the lane and of the top with ``--record``). The release run on a clean clone of
ec05de3 built the same layouts (the top's DEF of every stage from the clock tree on has the same sha256,
though that run builds the top with 8 threads) and gave the same sign-off figures; it is under Release
runs below. The variants of the route stage in the second table ran outside the flow, each on a copy of
the top's clock-tree database, and were not committed.

The top's scan chains
---------------------

The figures that release 1.1's integration and testbench notes gave for the top's clk chain (3,992
flip-flops, a flush of 4,056 shifts) came from an earlier build: the release 1.1 flush on the clean clone
read 4,430 flip-flops on that chain and 4,494 shifts, against 1,711 for the lanes' chains of 1,647.

The top now has 4N+4 scan ports each way (28 with six lanes); the RTL change names this as its reason.
Chains 0 to 23 stay the lanes'. The clk flip-flops of the top split at the lane column's middle into the
west strip and the east strip, and the east strip at its median height into a south and a north part of
equal count. Each clk chain runs from its ports along the outer half of its strip, away from them, and
back along the inner half; the ring_clk chain runs alone around the column as before. Port positions are
from the final DEF, y from the die's south edge:

=====  ========  ==========================  =======================================  ============
Chain  Clock     Region                      Ports                                    Flip-flops
=====  ========  ==========================  =======================================  ============
24     clk       west strip                  west edge, y 634.0 and 635.9 um          1,494
25     clk       east strip, south half      east edge, y 300.1 and 355.0 um          1,468
26     clk       east strip, north half      east edge, y 500.0 and 557.4 um          1,468
27     ring_clk  around the column           north edge, x 0.7 (in) and 346.8 (out)   346
=====  ========  ==========================  =======================================  ============

The gate-level flush on the final netlists (``make sim-scan-flush``) traced all 28 chains, shifted 64
random bits through each, and read ``FIGURE scan_shifts 1711``: the lanes now set the count. The bench
fails if any of the top's four chains is longer than the longest lane chain, and ``make sim-faults``
shows it failing on the traced chains with chain 24 given 1,700 flip-flops. ``make floorplan-check``
holds each chain's ports to the edge and span that ``own_chains`` in the top's settings gives it, and
``make floorplan-check-faults`` shows it failing with the west chain moved to the east edge and with the
north chain's span moved off its pins. ``make chain-picture`` draws the four chains (chain 24 green, 25
yellow, 26 cyan, 27 magenta):

.. image:: 17_top_chains.png
   :width: 250
   :alt: the top's release layout with the lane column in outline; the west strip's chain in green down
         the west side, the east strip's south and north chains in yellow and cyan beside the m_axis
         pins, and the ring_clk chain in magenta in the east strip and the north band

The scan_shift mode's constraints and the hand-off SDC count the scan ports from the port list (the last
one runs on ring_clk, all others on clk), so they take the new ports unchanged; the UPF and its check name
no scan port. No chain crosses a clock or power domain.

The top's setup margin
----------------------

Release 1.1's worst path ran from m_axis_tready through five hold buffers (``hold8027``, ``hold8028``,
``hold4458`` to ``hold4460``, about 125 ps at SS) to the collector's output registers, and sign-off at FF
left that input +50.2 ps of hold slack. The flow's hold sessions and sign-off's were compared on release
1.1's databases with the top's func constraints, in the layout tool with the flow's own settings
(``5_cts.odb`` with global routes as the route stage makes them, and ``final.odb`` with the final SPEF):

- Port budgets. Both read the same SDC: m_axis_tready has ``-min 0`` and ``-max 550`` ps against
  ``at_mean_arrival clk``, a ``-reference_pin`` at the register nearest the mean clock arrival. Sign-off
  times one corner a session and picks its pin at that corner (at FF ``u_collector.g_lane[0].first_data[21]``
  at a mean of 285.3 ps). The flow's session holds SS and FF at once and picks the pin nearest the mean
  at both; it picks it when the SDC is read.
- The route stage read its SDC before global routing, on a database without parasitics. The mean clock
  arrival there was 188.2 ps at FF, against 309.8 ps once the global routes had parasitics, and the pin
  it picked (``u_distributor.lane_in_data[101]``, in the west strip) arrived 5.2 ps earlier at FF on the
  global routes than the pin that the same SDC picks once they have parasitics
  (``u_distributor.lane_in_data[533]``). With the first pin, the m_axis_tready hold slack at FF on
  global routes read +10.2 ps, and 64 of the 231 inputs were under the repair's 15 ps margin; read again
  after the parasitics, +15.5 ps, and 12 inputs under the margin. The repair after global routing added
  ``hold8027`` and ``hold8028`` on m_axis_tready (46 ps at SS) for the 5 ps that the stale pin took.
- Hold margin: 15 ps above the 10 ps hold uncertainty, in both rounds. Sign-off's worst hold at FF is
  +13.2 ps in release 1.2 and +13.4 ps in release 1.1, so the margin is what the estimates consume; it
  was kept.
- Corners and parasitics: both rounds repair SS and FF in one session, the first on placement estimates
  (with clock wires at M5's resistance) and the second on global-route estimates; sign-off times each
  corner alone on the extracted SPEF. On the final layout the flow's two-corner session with the final
  SPEF gave m_axis_tready +57.5 ps at FF and sign-off +50.2 ps: the session's corners alone do not
  explain the excess.
- The two rounds: the first (after the clock tree) put ``hold4458`` to ``hold4460`` on this input, where
  its slack on placement estimates was below the margin; the second (after global routing) put
  ``hold8027`` and ``hold8028``. The top's hold buffers numbered 495 after the first round and 911 after
  the second in release 1.1.

The fix is in the top's route stage (``flow/top/route.tcl``): the constraints are read again once the
global routes have parasitics, so that hold repair counts the ports from a reference register picked on
the wires it times, and the global router still sees the timing of the first reading, as before. Buffers
were neither removed by hand nor by ECO, and the margin stays.

The RTL change and the chains give the top a new placement and tree, so the fix was judged on the new
top's clock-tree database, with sign-off's slack check on each variant's global-routed and detailed-routed
layout (``signoff run --only slack``, each with its own ``--out``):

=====================================================  ==========  ==========  ==============  ============
Route stage on the new top's tree                      Setup, SS   Hold, FF    m_axis_tready   Hold buffers
                                                                               hold, FF
=====================================================  ==========  ==========  ==============  ============
as in release 1.1 (constraints read before routing)    +100.0 ps   +13.2 ps    +17.9 ps        1,381
read again after global routing's parasitics (kept)    +114.5 ps   +13.2 ps    +15.9 ps        1,410
read only after global routing, router without timing  +96.7 ps    +3.7 ps     +53.2 ps        1,476
read after the placement estimates, before routing     +116.2 ps   +9.5 ps     +47.9 ps        1,412
=====================================================  ==========  ==========  ==============  ============

The kept form leaves m_axis_tready at +15.9 ps of hold at FF, at the repair's margin, with three buffers
on it where the first round put them. The other two forms change what the global router sees: its result
follows the timing it is given (a different first-route overflow), so the routes, and with them the hold
picture, move; both left more hold delay on m_axis_tready, and the first also less hold on the west
inputs. Re-reading the SDC replaces input delays that carry a reference pin; the constraint helper warns
that OpenSTA has crashed some time after such a delay is deleted. In the layout tool the stage ran to
the end in every run here, and its slack agreed with sign-off's as the table shows.

The lane's route stage reads its constraints in the same order. On the lane's clock-tree database its
inputs' worst hold at FF on global routes reads +6.8 ps with the first reading (9 of 154 inputs under
15 ps) and +2.4 ps when read again (56 under 15 ps): the stale pin there errs the other way, and repair
gives the lane's inputs less delay, not more. Sign-off leaves the lane's inputs +14.8 ps of hold at FF
and more (``scan_in[1]`` the least), so the lane shows no excess delay on its input ports, and the fix
was not applied to it: the lane is release 1.1's layout byte for byte (Release runs).

Hold buffers
------------

``make hold-buffers`` counts the instances that hold repair named and the most that stand on one path:

=================  ============  =========  =============================================================
Level              Hold buffers  Area       Most on one path
=================  ============  =========  =============================================================
lane, 1.1 and 1.2  2,088         167.1 um2  4: in_keep[1] to u_aligner.beat_last[3]
top, release 1.1   911           75.5 um2   7: m_axis_tready to u_collector.valid_port (hold8027,
                                            hold8028, hold4458 to hold4460, hold8077, hold8357)
top, release 1.2   1,410         117.9 um2  6: u_distributor.trunk_keep[13] to trunk_data[25]
=================  ============  =========  =============================================================

The top gained hold buffers. The count rose with the new tree, not with the fix: on the same tree the
route stage as it was gave 1,381 (table above), 470 more than release 1.1, and the fix adds 29. After the
first round the new top had 551 (495 in release 1.1); the second round added 859 (416). The tree's
report (``5_cts_lane_clock.rpt``) shows the cause: the lanes' registers now arrive 2.7 to 10.8 ps before
the top's mean at FF (release 1.1: 3.3 ps before to 8.8 ps after), so paths from the lanes' outputs
through the clamps into the top's registers need more delay; 440 of the 1,410 buffers stand behind a
clamp gate, against 309 of 911. The path through the most hold buffers is no longer m_axis_tready's.

The top's limiting paths
------------------------

Sign-off's 20 worst setup paths at SS after the fix: 17 run from m_axis_tready to the collector's
output registers (``m_axis_tdata[101]`` at +114.5 ps to ``m_axis_tdata[72]`` at +131.0 ps), and three
from ``u_collector.g_lane[2].first_last`` to ``u_collector.g_lane[0].first_data`` (+131.3 to
+131.8 ps). The worst path is the input buffer, an OR2, the three hold buffers of the first round
(``hold4915`` to ``hold4917``, 100.6 ps at SS), an inverter, an AND2 that loads 42 enables through one
buffer, and the register's AO331 input. Hold on m_axis_tready at FF is +15.9 ps, so the three buffers
are what hold needs. They are needed because the collector's registers take the clock later at FF than
the register that the port budget counts from; the input's budget gives the outside 0 ps at its hold
edge. To gain more here, the collector's leaf clocks could arrive nearer the tree's mean at FF (each ps
earlier saves a ps of hold delay, worth about 2.5 ps at SS, at a ps of setup on the capture side), or the
board could guarantee a hold time on m_axis_tready, which would let repair leave out delay of that size.
The next paths, inside the collector, leave +131 ps.

Spares, revision and trials
---------------------------

The spares change set ran on the new top in all-layer mode: 386 cells added, none removed, moved or
resized, 0 nets rerouted and 30 new, 100.00% of the wire kept; its netlist is equivalent to the RTL. The
release 1.2 top is that output. The version field reads 0x03 for this revision (Interface Specification,
Register Map), so ID resets to 0x4C5A0306.

Both metal-only trials were rebased on the release 1.2 top. ``trial_version_04`` moves version bits 0
to 2 to their spare inverters and reads 0x04; ``trial_write_seen`` puts its flag on version bit 2 (ID bit
10), the lowest that reads 0 in 0x03, from the spare cluster nearest the ties (``spare_15``, 28.0 um).
Each is equivalent to its patched RTL and passes the base-layer comparison (17 base layers, every
placement matching):

===========================  =============  ==================  ==================
Figure                       Release 1.2    trial_version_04    trial_write_seen
===========================  =============  ==================  ==================
Nets rerouted, new           (spares: 0,    4, 3                5, 2
                             30)
ID after reset               0x4C5A0306     0x4C5A0406          0x4C5A0306
ID after a write frame       0x4C5A0306     0x4C5A0406          0x4C5A0706
===========================  =============  ==================  ==================

``make sim-id-faults`` reads the release netlist expecting trial_version_04's word and failed as it must
("ID after reset: register 00 reads 4c5a0306, expected 4c5a0406"). In the release run, sign-off's slack
check on each trial's layout (``make eco-trial-timing``, each with its own ``--out``) passed 54 of 54
items, and its frozen check against the release layout passed 6 of 6 on each, with no cell added,
removed, resized or moved and 7 nets rerouted:

===========================  =============  ==================  ==================
Figure                       Release 1.2    trial_version_04    trial_write_seen
===========================  =============  ==================  ==================
Setup at SS, func            +114.5 ps      +114.5 ps           +114.5 ps
Hold at FF, func             +13.2 ps       +13.2 ps            +13.2 ps
Setup at SS, scan_shift      +4,140.3 ps    +4,140.3 ps         +4,067.6 ps
===========================  =============  ==================  ==================

Release runs
------------

1. Records, in the working tree: ``signoff run`` of the lane (SIGNOFF PASS, 29 passed, figures as in
   release 1.1, so its rows of runs/signoff.csv did not change), then ``signoff run --record`` of the top
   (SIGNOFF PASS, 29 passed), which wrote the top's rows (commit 2c64816)::

       SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS grebe_lzw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   A first whole run of the top before the lane's own run failed the levels check ("no run of its own has
   judged this GDS"): streaming had written the lane's GDS again, with new time stamps, after the lane's
   last sign-off, and the top's power then lacked the lanes' own (10.1 mW against 165.4). The lane's run
   mended both.

2. ``SIGNOFF_FLAGS=--release THREADS=15 make signoff`` on a clean clone of ec05de3 beside the project,
   with the lock in place and an empty build folder: SIGNOFF PASS at both levels with the release bars,
   and all 32 steps passed, among them flat timing, the hand-off and its SDC check, the trials with their
   timing and ID read, the lane's digests, the hold-buffer report, and every check's bad inputs. It took
   70 minutes::

       SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
       32 passed, 0 failed

   ``make lane-unchanged`` read the lane's DEF at sha256 d266666693d2... and its GDS, time stamps set to
   zero, at 7174901da62d..., both release 1.1's (the digests of its clean-clone build); the two GDS files
   differ only in the dates of their BGNLIB record and 215 BGNSTR records.

Figures of the release layouts (the lane's from its run in step 2, equal to release 1.1's):

=====================  ==================  ==================  ==================
Figure                 Lane, 1.1 and 1.2   Top, release 1.1    Top, release 1.2
=====================  ==================  ==================  ==================
Cells                  37,266              24,467              25,003
Spare cells            572                 386                 386
Hold buffers           2,088               911                 1,410
Cell area              5,606 um2           3,544 um2           3,585 um2
Utilization, routed    54.2%               59.6%               59.6%
Utilization, placed    52.7%
SLVT share             0.51%               5.93%               6.08%
Setup at SS            +72.8 ps            +43.9 ps            +114.5 ps
Hold at FF             +13.3 ps            +13.4 ps            +13.2 ps
Static drop, VDD_LZ    0.21%               2.02%               2.02%
Static drop, VSS       0.18%               1.85%               1.85%
Static drop, VDD                           1.42%               1.59%
=====================  ==================  ==================  ==================

Over all levels: 248,599 cells, 3,818 of them spares. Flat timing: +99.3 ps at SS, now inside the lanes
(``u_engine.u_lookup.u_t1_queue.flight_target[6]`` in each), and +13.2 ps at FF in every mode. Across
both levels the static drop at 1.25 times the lanes' power reads 2.80% VDD_LZ, 2.55% VSS and 1.99% VDD
(release 1.1: 1.78%); the top's VDD drop rose with its worst point at an output buffer beside the east
pins. The worst slew across the lane column is 104.0 ps (95.6 ps in release 1.1), against 320 ps. The
hand-off SDC check passed 10 of 10 within 5 ps (largest 3.34 ps, the lane at SS; top 2.06 ps at FF).
The drop and power figures rest on the SRAM's estimated power.

What is open
------------

- The top's hold buffers rose from 911 to 1,410 with the new tree, where the lanes' registers come 3 to
  11 ps before the top's mean at FF; the route stage's fix adds 29 of them. Balancing the lanes' pins
  against the top's registers at FF as well as at SS is untried.
- The lane's route stage keeps the old order of reading its constraints (see The top's setup margin);
  the lane was kept as release 1.1's layout.
- The route stage re-reads input delays that carry a reference pin; the helper warns that OpenSTA has
  crashed after such a delay is deleted. The layout tool ran it to the end in every run here.
- The top's worst path keeps three hold buffers that FF hold needs; see The top's limiting paths.

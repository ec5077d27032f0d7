Release 1.5: three faults of the top's status logic mended on both tops
=======================================================================

Release 1.4's top had three faults in its status logic, two of which made the resend procedure of the
Interface Specification (Register Map) send a strip twice. Release 1.5 mends them in one change of the top,
made once for ``grebe_lzw`` and ``grebe_lzw8``, and lays both tops out again; the lane keeps release 1.4's
layout. The version field of ID rises to 0x04. The testbench gains a test for each fault, each seen to fail
on release 1.4's logic, and its sustained runs now measure the window that the Interface Specification
(Latency and Throughput) gives. The constraints and the layout scripts are release 1.4's.

Faults and mends
----------------

1. BIST_STATE done and BIST_FAIL_i survived a lane reset and an isolation. While a lane was not released,
   ``grebe_bist_control`` cleared the run's running flag and guard but kept done and the fail bits, which
   only rst_n or a new start cleared. It now clears both in that branch.
2. STATUS showed a lane idle while its TLAST beat waited in the output register or the output skid buffer,
   and a status copy could show a lane idle with a STRIPS_DONE count that did not yet include the strip,
   since the count advances two cycles after the m_axis handshake. The collector's ``beats_held`` counted
   the lane port word, the landing buffer and a pending closing beat. It now counts the output register and
   the skid buffer by their valid and TID, and the handshake until the count has taken it.
3. rst_n could tear a status copy. The bridge cleared ``clk_status`` with its clk-side reset while ring_clk
   might be taking it. A first mend kept the word out of the reset, but the reset still cleared the
   acknowledge, and after settling the clk side answered the ring's pending request once more: the new
   status copy check then found the word loaded 0.408 ns before a take in ``grebe_lzw`` (36 errors in 632
   copies) and 0.494 ns in ``grebe_lzw8`` (38 in 664), since the ring took the toggle from before the
   reset. The mend now in the RTL leaves both the word and the acknowledge alone through rst_n. The word
   changes only as the acknowledge toggles, the acknowledge is cleared only while the ring is in reset,
   which the clk side sees through the open flag's synchronizer (kept through rst_n), and the ring side
   does not take the answer to its first request after ring_rst_n, since the word holds no value before
   its first sample. The crossing reason of both sign-off configurations says so.

Tests
-----

Each test fails on release 1.4's logic, applied as a patch to a copy (``tests/cases/bench/``), and passes on
release 1.5's RTL at both tops; ``make bench-faults`` runs the bad inputs and ``make signoff`` runs it.

=====  ==================================================  ==============================================
Fault  Test                                                Release 1.4's logic
=====  ==================================================  ==============================================
1      bist run: after a run, LANE_RESET bit 0 and later   ``lane reset after a BIST run: BIST_STATE shows
       ISOLATE of the last lane; BIST_STATE done must      lane 0 done 9 ring_clk cycles after the
       read 0 from 9 ring_clk cycles after the write       write``, and the same after the isolation
       until a new run ends
2      resets and isolation runs: the TLAST beat stalled   ``lane reset with the TLAST beat at m_axis:
       at m_axis, with and without the reset; ring run:    STATUS shows lane 7 idle while its TLAST beat
       STATUS and STRIPS_DONE read on consecutive          waits``; ``STATUS shows lane 2 idle after its
       ring_clk cycles over 27 strips                      strip, and STRIPS_DONE read on the next
                                                           ring_clk cycle is 3, not 4``
3      status copy check bound to the bridge, resets run   ``clk_status changed as rst_n acted``
       with 48 resets stepped across the copies
=====  ==================================================  ==============================================

The status copy check reaches inside the design, which the sign-off bench may not, so it runs as
``make bench-status-copy`` in the simulator. On release 1.5's RTL it judged 605 copies in ``grebe_lzw``, 35
of them with rst_n acting between the toggle and the take and 14 ring_rst_n resets, and 636, 36 and 14 in
``grebe_lzw8``, with no error.

The sustained window
--------------------

The sustained runs (workload, repetitive, full) now count the kept bytes accepted for each lane in 32,768
clk cycles that start 400 cycles after the first beat, where they counted 8,192 cycles from 128. They also
check that the source holds s_axis_tvalid high, takes the lanes in turn and sends beats of 16 bytes but for
each strip's last, and that no lane runs out of strips before the window ends; a run that breaks either
prints no figure and fails (three bad inputs in ``make bench-faults``). The three runs grow from about
37,000 to 106,000 clk cycles. In the record run below, ``grebe_lzw``'s runs gave 1.000 (workload), 1.000
(repetitive) and 0.999 (full) for the smallest lane.

The twelve runs together took 36.0 s under sign-off for ``grebe_lzw``, 46.0 s for the lane's level and
74.1 s for ``grebe_lzw8`` in the record run (15 jobs), against the 40 s that sign-off's guide gives; the
levels over it take longer in their gate-level and mutant runs.

Release runs
------------

The record run is ``SIGNOFF_FLAGS=--record THREADS=15 make signoff`` on a clean clone of 000259d beside the
project, with the lock in place and an empty build folder, started at 20:03. Each level's layout matched
the digests that ``make lane-unchanged`` and the new ``tests/cases/top_layout/release_1_5.digest`` and
``tests/cases/top8_layout/release_1_5.digest`` give (lane DEF d6db2808..., ``grebe_lzw`` fa2e2f9e...,
``grebe_lzw8`` 0770f662...), which the working tree's builds at 4 and 8 layout threads gave alike. The
three whole sign-off runs passed and wrote the figures that runs/signoff.csv now holds (commit acf64a9)::

    SIGNOFF PASS lzw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grebe_lzw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grebe_lzw8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The session ended after the eighteenth step (the spare pictures). The remaining 51 steps ran in the same
clone and build folder from the chain picture on, with the script's own step list and 4 jobs, niced
beside the release run below: 50 passed and one failed, so the record run stands at 68 of 69 steps. The
failure is ``top8-pictures``: the derivative's own-chain picture ran into the picture step's 600 s limit,
and again when run alone (601 s). The picture script selected each scan flop by a name pattern, which
searched every instance once a flop; ``grebe_lzw``'s picture took 479 s of the same kind. Commit 2d3ea60
highlights each flop by its exact name, and the derivative's picture then took 11 s on the same layout.
No figure or check depends on the picture.

============================  ======================  ======================  ======================
Figure (1.4 to 1.5)           Lane                    ``grebe_lzw``           ``grebe_lzw8``
============================  ======================  ======================  ======================
Setup at SS, func             +96.0 to +96.0 ps       +146.8 to +132.6 ps     +114.8 to +114.1 ps
Setup at SS, scan_shift       +6,318 to +6,318 ps     +4,182 to +4,118 ps     +4,143 to +4,221 ps
Hold at FF, every mode        +14.1 to +14.1 ps       +10.4 to +7.6 ps        +12.2 to +15.2 ps
Flat timing, SS / FF          (level's own)           +117.5 / +10.4 to       +113.6 / +12.3 to
                                                      +117.5 / +7.6 ps        +108.4 / +14.4 ps
Power, workload at TT         25.876 to 25.974 mW     165.17 to 165.33 mW     220.07 to 220.48 mW
Cell area                     5,503.3 to 5,503.3 um2  3,542.4 to 3,505.3 um2  4,590.1 to 4,578.1 um2
Placed cells                  35,995 to 35,995        24,181 to 23,969        31,368 to 31,413
SLVT share of the level       0.27 to 0.27%           1.12 to 0.71%           1.60 to 1.73%
Hold buffers                  653 to 653              857 to 656              862 to 1,041
Static drop, worst rail       0.2164 to 0.2156%       2.02 to 2.03%           2.01 to 2.02%
Drop across levels, worst     (top's check)           2.80 to 2.81%           2.78 to 2.79%
Crossing slew, worst          (top's check)           112.1 ps                103.5 ps
Mutants, own bench            100% and 100%           96.7% and 100%          100% and 100%
============================  ======================  ======================  ======================

The lane's layout is release 1.4's, so its changes in power and drop come from the longer workload run
(37,700 ns), whose activity sign-off reads; the power figures of the two releases are therefore not on the
same workload.

``grebe_lzw``'s hold at FF fell to +7.6 ps, still positive. The path, read in sign-off's FF report of the
func mode, runs from s_axis_tdata[116] through two hold buffers and the input buffer into the
distributor's head register (u_distributor.head_data[116]). Its input delay counts from a clock leaf
whose latency is 290.5 ps, while the capturing register takes its clock at 331.0 ps, so the path must
cover 40.5 ps of skew and the 10 ps hold uncertainty; it arrives at 353.7 ps against 346.1 ps required.
``make hold-classes`` puts the top's port paths 10.1 ps below their global-route estimate at the median
(17.9 ps at worst) once extracted, which the release change set closed to the extraction's floor and no
further. The hand-off SDC check gives the worst hold at FF as 7.64 ps with sign-off's constraints and
6.43 ps with the hand-off files (port paths within 1.20 ps of each other, limit 5 ps).

``grebe_lzw8``'s top holds 1,041 hold buffers against 862 in release 1.4, within release 1.4's limit of
1,215; 163 of them came from the release change set on the extracted wires (``make hold-classes``: 694 on
port paths, 327 on scan paths). The cause of the rise was not read.

The top's worst setup path still starts at m_axis_tready and ends at the collector's output register
(u_collector.m_axis_tdata[15]), through one hold buffer, at +132.6 ps.

The release run is ``SIGNOFF_FLAGS=--release THREADS=15 make signoff`` on a clean clone of 2d3ea60 (the
record above and the picture script, else the content of 000259d), started at 00:00 on the next day,
with the lock in place and an empty build folder. It passed 69 of 69 steps in 217 min: the layouts held
to their digests again, each whole run compared its figures with the record and passed, and every own
check passed with its bad inputs, the derivative's chain picture included (21 s)::

    SIGNOFF PASS lzw_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe_lzw: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_lzw8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the record's (setup +96.0 / +132.6 / +114.1 ps, hold +14.1 / +7.6 / +15.2 ps, flat
timing +117.5 / +7.6 ps and +108.4 / +14.4 ps, hold buffers 653 / 656 / 1,041), but for the testbench's
run time: the twelve runs took 47.9 s on the lane's level, 45.7 s on ``grebe_lzw`` and 66.4 s on
``grebe_lzw8``, all three over sign-off's 40 s guide in this run.

The release run drew the pictures in this folder from its layouts: ``20_top_chains.png`` (``make
chain-picture``: ``grebe_lzw``'s own chains on its release layout, chain 24 green, 25 yellow, 26 cyan and
the ring_clk chain 27 magenta), ``20_top8_chains.png`` and ``20_top8_route.png`` (``make top8-pictures``:
the derivative's own chains 32 to 37 and its routed layout).

CI: a clean clone of 000259d ran ``.ci/run`` with an empty home folder, niced beside the record run, and
passed 22 of 22 steps in 1,717 s; a clean clone of deb8849 (this record's figures, the content of
2d3ea60 otherwise) passed 22 of 22 in 1,305 s, niced beside the release run.

Not done
--------

- The record run failed one step of 69 (the derivative's own-chain picture, a time-out of the picture
  script, mended in 2d3ea60); it was not run again whole. The release run passed the step.
- The testbench's twelve runs are over sign-off's 40 s guide on every level in the release run.
- ``grebe_lzw8``'s rise in hold buffers (862 to 1,041) was not traced to its cause.

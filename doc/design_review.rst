=======================
Grebe-LZW Design Review
=======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R15
are the faults found then. Rows S1 to S4 come from a second reading of the plan
that worked lane resets, isolation and BIST through traffic, and every one of
its cases held against the plan as written. Rows D1 to D4 come from the review
of the plan's eight-lane derivative, ``grebe_lzw8``, before its build. Each fix
is part of the Grebe-LZW Specification and the Grebe-LZW Interface
Specification.

The last column names the run that covers the case. Testbench runs are named as
in the specification's Verification section, model tests are under tests/model,
and flow runs are recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Counted from the handshake of a full final beat, EOI left 31 cycles later
       (79 with a full input buffer), so no lane at one byte a cycle could meet
       18 cycles.
     - Latency is counted from the last byte in (the final beat's handshake plus
       a cycle for each byte ahead of the last), on strips whose final beat
       reaches an empty buffer with m_axis ready and uncontended. Budget 16
       cycles.
     - latency run on the latency and tails case sets, final beats of 1, 2, 15
       and 16 bytes
   * - R2
     - high
     - A restart inside a step kept old results. Row 3 at n = 4093 wrote t1b's
       old code right after Clear, a row-2 T2 entry left in the bypass hit 4093
       after Clear, and (v, v) hit 4093 after 4092 = (w, v). Decoders reject all
       three.
     - Clear follows the code whose entry takes 4093. The step's other lookup
       results and its own entries, queued and in flight, are discarded, and the
       step finishes in the new dictionary.
     - full run, restarts in rows 2, 3 and 4. tests/model test_restart_steps
       (rows 2, 3 and 4 at n = 4092 and 4093). Model check with a restart
   * - R3
     - high
     - After a restart, two entries queued one step apart for one bucket wrote
       the images {E1, S1} and then {S0, E2}, so the stale way S0 ended with its
       valid bit set and returned a code of an earlier dictionary.
     - Entries for one bucket merge into one slot's row image, and every read of
       that bucket takes the queued ways in place of the SRAM's.
     - review run, the same strip twice in order on one lane, the second
       meeting the first one's rows; full run, strips following earlier strips
       on one lane. tests/model test_stale_rows_never_change_the_stream and
       test_table_faults_are_caught. Model check that every valid way holds the
       entry that set it
   * - R4
     - high
     - Resets alone spliced strips. After rst_n alone the lanes kept their
       state, and after a lane reset the collector paired a stale half beat with
       the next strip and never closed the open packet.
     - rst_n is ARESETn of both streams and resets the top and every lane.
       Beats for a lane in reset are dropped, and the collector drops its half
       beat and closes the packet with TLAST and TUSER. ring_rst_n isolates and
       resets the lanes.
     - resets run, each reset alone in mid-traffic and an access in the first
       cycle after each
   * - R5
     - medium
     - Isolation in mid-strip pulled out_valid low at the clamp while out_ready
       into the lane stayed high, so the packer completed handshakes that the
       collector never saw.
     - The top holds the lane's in_valid and out_ready low while the lane is
       isolated or in reset.
     - isolation run, isolation in mid-strip
   * - R6
     - medium
     - BIST started during a strip overwrote the SRAMs while the valid bits
       stayed set, so keys with a zero check matched and returned code 0.
     - A start is honoured only for an idle lane, the lane takes no beat during
       BIST, and a start for a busy lane is refused and flagged.
     - bist run, start during traffic (refused, strip intact) and start on an
       idle lane
   * - R7
     - medium
     - In scan shift the clamp enable reset to isolated and took shift data, so
       the lanes' scan outputs read 0 and no flush could pass.
     - scan_mode, static and high through shift and capture, opens every clamp.
       scan_mode rises only while VDD_LZ is on.
     - scan flush run on the netlists (make sim-scan-flush): every one of
       the 28 chains (38 in ``grebe_lzw8``), lane chains through their east clamps, shifts its
       pattern out after its traced length. The isolation run checks that an
       isolated lane's scan_out reads 0 in functional mode
   * - R8
     - medium
     - The strip 0x00 to 0xFD ends with the counter at 511, and EOI went out at
       9 bits where a decoder reads 10 (likewise at 1,023 and 2,047).
     - As in libtiff's encoder, the counter advances once more after the last
       code and EOI takes that width, after a Clear where the count reaches
       4094.
     - widths run, strips ending at each width boundary. tests/model
       test_width_boundary_strips and test_eoi_at_wrong_width_fails
   * - R9
     - medium
     - Row 4 made no T2 entry, so "ababaaba" gave a non-greedy stream and two
       copies of (258, 'a') in one bucket, where an AND-OR way select returned
       the OR of two codes.
     - Row 4 enters (parent of w, last of w, b0) in T2 where the parent is
       known, and the way select gives way 0 priority.
     - review run, strip "ababaaba" and its neighbours. tests/model
       test_two_byte_extension_after_row_four and
       test_greedy_where_nothing_dropped
   * - R10
     - medium
     - The macro power figure was added to the SRAM view's own power (about
       2.5 mW at 900 MHz), so each SRAM counted about 4 mW instead of 1.5 mW.
     - The flow derives a run-time copy of the SRAM view without power groups
       and names it at both levels. The lane must show 18 mW of macro power.
     - lane power in the first lane sign-off (runs/ record 07): 18.8 mW for
       the twelve SRAMs, of which 18 mW is the configured 1.5 mW each
   * - R11
     - medium
     - The IR split of 0.6% in the lane and 1.8% in the top failed, because the
       top's VDD_LZ, with half the bumps over the column, scales to about 1.9%
       while a lane needs about 0.2%.
     - Split 0.3% in the lane and 2.1% in the top, with each bump fed as several
       points across its pad.
     - lane sign-off (runs/ record 09): 0.21% on VDD_LZ and 0.18% on VSS
       against the 0.3% share, after the first run's 0.77%. Top sign-off
       with each bump fed at points under its pad (runs/ record 12): 2.02%
       on VDD_LZ, 1.93% on VSS and 1.31% on VDD against 2.1%
   * - R12
     - medium
     - A goal of 0.99 bytes a cycle passed a lane that stalls one cycle in 128.
     - Goal of at least 0.995, over windows of at least 8,192 cycles, printed
       by every sustained run.
     - workload, repetitive and full runs
   * - R13
     - medium
     - The cell ceilings of the limits (44,000 and 30,000) are twice the
       estimates, so the size check would pass a 60,000-cell lane.
     - None. The ceiling is twice each estimate on purpose, since synthesis
       settings alone move the count by half. Size is held by the count at first
       synthesis, recorded with NUM_LANES.
     - first synthesis record in runs/
   * - R14
     - medium
     - s_axis_tready computed from s_axis_tid had 176 ps between the two 450 ps
       port budgets.
     - s_axis_tready is registered in a skid buffer and does not depend on the
       beat presented.
     - every testbench run checks that s_axis_tready does not follow a beat
       that is not offered. The top's sign-off times the s_axis ports within
       their 450 ps budgets (runs/ record 12); their own slack is not
       recorded apart from the worst path
   * - R15
     - low
     - The plan said that an early SRAM clock takes margin from the read stage,
       where it takes it from cycle B.
     - Text corrected. Cycle B has about 0.3 ns for the 25 to 60 ps of SRAM
       clock lead that hold at FF needs.
     - routed lane timing (runs/ records 06 and 07): setup +68.3 ps at SS
       with the SRAMs clocked early
   * - S1
     - high
     - A lane was reset with one beat of its strip in the skid buffer and the
       next held at s_axis. Both entered the lane after the reset, ahead of the
       restarted strip, and 32 stale bytes decoded cleanly into a wrong image.
     - Beats for a lane in reset are accepted and dropped, and the lane's strip
       open at s_axis is drained through its TLAST beat. The rasterizer ends a
       strip before restarting it.
     - resets run, lane reset with a beat in the skid buffer and one held at
       s_axis
   * - S2
     - high
     - A lane reset at a strip boundary, with strip A's tail and strip B's head
       inside, closed only A. The rasterizer restarted B, which the band store
       took as A's retry.
     - A lane reset aborts every strip whose m_axis packet has not ended. Each
       lane has a completed-strip count on the ring, and the rasterizer resends
       from the first strip that it does not include.
     - resets run, lane reset with two strips inside the lane
   * - S3
     - high
     - After a power cycle with the lane reset bits released, isolation did not
       reset the lane, so the clamps opened onto random state that could send a
       false packet or leave the lane stuck.
     - A lane is held in reset while isolated and for 16 cycles after, with its
       clamps closed, and isolation counts as a lane reset in the distributor
       and the collector.
     - isolation run, release with LANE_RESET clear. Four-state lanes-off run
       (make sim-lanes-off): every lane input is unknown while the rail is off,
       so the lanes come back with their registers unknown, and they compress
       bit-exact after release. No unknown reaches a top output while they are
       off
   * - S4
     - medium
     - A BIST start honoured a cycle after the first beat of a strip was
       accepted overtook that beat, which was then lost or blocked the trunk for
       the whole run.
     - Idleness is decided in the top and counts beats in the skid buffer and
       trunk, and the lane's beats are blocked from the cycle the start is
       honoured.
     - bist run, start raced against the first beat of a strip over a range of
       offsets
   * - D1
     - none (rejected)
     - The derivative's limits carry cells = 30,000, below the 30,168 placed
       instances of the eight-lane trial, so it seemed the derivative could
       never pass its size check.
     - No change. The size check holds the synthesized netlist to 1.5 times
       cells (45,000) and counts no placed cell. The plan now says so.
     - the derivative's size check and its synth_cells figure: 20,795 cells
       synthesized (sign-off of grebe_lzw8, runs/ record 18)
   * - D2
     - major
     - The plan placed the released lane in the derivative as it is, yet no
       GDS, netlist or parasitics of the lane are committed, so a clean
       checkout would have no lane for the derivative's GDS merge, LVS and
       flat timing, and no lane run in the same sign-off.
     - ``make signoff`` builds the lane from its frozen sources for both tops,
       signs it off in the same run and holds its layout to release 1.2's,
       time stamps aside.
     - ``make lane-unchanged`` in the release run on a clean clone (runs/
       record 18)
   * - D3
     - none (rejected)
     - The derivative's limits have no power table, so its VDD_LZ drop might
       leave out the SRAMs' power or the lanes'.
     - No change. Each lane copy counts at the top with its own sign-off run's
       power, in which the lane's limits set each SRAM at 1.5 mW, as in
       ``grebe_lzw``. The top's VDD_LZ total must read about eight times a
       lane's power (about 220 mW).
     - the derivative's first power and static drop run with the lane's run
       in place: VDD_LZ total against eight lanes' power (runs/ record 18)
   * - D4
     - minor
     - The plan gave the north band as 71.5 um "that the six-lane top gives"
       (it gives 67.8 um) and the trunk reach as half the column (490 um),
       while the stream pins at the middle of the edges stand about 30 um north
       of the column's centre.
     - Figures corrected: the trunks reach about 460 um south and 400 um north,
       as the pins' and the lane pins' coordinates give, and each stage stands
       where its pins and loads place it.
     - placed timing of both trunks at SS and hold at FF (``make
       top8-trunks``, runs/ record 18)

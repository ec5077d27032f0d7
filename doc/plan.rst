=======================
Grebe-LZW Specification
=======================

Grebe-LZW is the TIFF LZW compressor of a production printer's rendering
controller. The rasterizer cuts each rendered band into strips, and NUM_LANES
lanes compress one strip each at a time, one byte a cycle at 900 MHz on any
data. NUM_LANES is 6. It may be 6 to 8, whichever brings the placed instances
nearest 191,000. First synthesis gave 31,553 cells a lane against an estimate
of 22,000, so six lanes (about 237,000 placed instances) come nearest, and
throughput follows at six bytes a cycle. The design is built in ASAP7 with the kit's stock corners (SS 0.63 V 100 C, TT, FF).

A derivative top ``grebe_lzw8`` places eight lanes beside it (Eight-Lane
Derivative).

There are two hardened levels. The lane ``lzw_lane`` is placed NUM_LANES times
on the rail VDD_LZ, which the board regulator switches off between jobs. The top
``grebe_lzw`` is on the always-on rail VDD and holds the distributor, the
collector, the clamps and the register ring. What is seen at the ports and
registers of both levels is specified in the Grebe-LZW Interface
Specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Contents
     - Size (first synthesis)
   * - ``lzw_lane``
     - VDD_LZ
     - aligner, lookup and bypass, step resolution, packer, BIST, twelve SRAMs
     - 31,553 cells and twelve 256x64 SRAMs (planned 22,000)
   * - ``grebe_lzw``
     - VDD
     - distributor, collector, clamps, register ring, lane reset control
     - 13,574 cells with six lanes (planned 15,000)


Code Format
===========

Every strip is coded as standard TIFF LZW (TIFF Revision 6.0, Section 13) with
8-bit symbols. Codes 0 to 255 are the literals, 256 is Clear, 257 is End of
Information (EOI) and 258 is the first code that an entry can take. The last
code an entry can take is 4093, so the dictionary never exceeds 4,094 codes.
Codes are packed most significant bit first, and the strip ends with EOI and
zero bits up to the next byte boundary.

A code is written at a width set by n, the next free code at the time it is
written, with TIFF's early change:

.. list-table::
   :header-rows: 1

   * - n
     - 258 to 511
     - 512 to 1023
     - 1024 to 2047
     - 2048 to 4093
   * - width
     - 9
     - 10
     - 11
     - 12

Every strip starts with Clear at 9 bits, and the dictionary restarts at every
strip. It also restarts when an entry takes code 4093. Clear is then written at
12 bits right after the code written together with that entry (the cases are
listed under Restarts), and the following codes start again at 9 bits. After a strip's last code the counter advances once
more, as libtiff's encoder does, and EOI is written at the width of that count.
Where the count reaches 4094, Clear is written first at 12 bits and EOI follows
at 9 bits. A strip of 254 different bytes therefore ends with EOI at 10 bits.

The lane never clears the dictionary because the compression ratio falls, which
libtiff's encoder may do, so its streams can differ from libtiff's for the same
data. Every stream is standard and decodes to the strip's bytes. Examples:

.. list-table::
   :header-rows: 1

   * - Strip
     - Codes (width)
     - Bytes
   * - empty
     - 256 (9), 257 (9)
     - 80 40 40
   * - 0x41
     - 256 (9), 65 (9), 257 (9)
     - 80 10 60 20


Lane
====

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - input aligner
     - ``lzw_aligner``
     - four-beat input buffer, compaction of any TKEEP pattern, one byte pair a
       step, strip start and end
   * - step engine
     - ``lzw_engine``
     - joins lookup and resolution
   * - lookup and bypass
     - ``lzw_lookup``
     - hashes, bank selection, valid bits (``lzw_valid_array``), twelve SRAM
       wrappers, way compares (``lzw_bucket_compare``), insert queues
       (``lzw_insert_queue``) and the bypass
   * - step resolution
     - ``lzw_resolve``
     - the resolution table, code counter, code width, Clear and EOI
   * - packer
     - ``lzw_packer``
     - codes into 64-bit words, flush at EOI, output buffer
   * - SRAM BIST
     - ``lzw_bist``
     - March C- on all twelve SRAMs at once, a fail bit for each SRAM
   * - wrappers
     - ``lzw_sram``, ``lzw_clock_gate``, ``lzw_sync``
     - kit SRAM, ICG cell, two-flop synchronizer

Tables
------

The dictionary is held in two hashed tables. T1 maps a prefix code and one byte
to a code, and T2 maps a prefix code and two bytes to a code. T1 has two copies
(t1a and t1b), written in lockstep, so that two T1 lookups can be made in one
cycle. Each table copy is four ``fakeram_256x64`` banks, 1,024 two-way buckets
in all, and every SRAM sits behind the wrapper ``lzw_sram``.

For a T1 key of prefix p (12 bits) and byte c:

- mix1(c) = {c, 2'b00} XOR {2'b00, c} (10 bits)
- index = p[9:0] XOR mix1(c)
- check = {p[11:10], c} (10 bits)

For a T2 key of prefix p and bytes c0 then c1:

- mix2(c0, c1) = mix1(c0) XOR {c1[4:0], c1[7:3]} (10 bits)
- index = p[9:0] XOR mix2(c0, c1)
- check = {p[11:10], c0, c1} (18 bits)

Index bits 1:0 select the bank and bits 9:2 the row. A row is one bucket, with
way 0 in bits 31:0 and way 1 in bits 63:32. A way holds the code in bits 11:0
and the check from bit 12 (bits 21:12 in T1, 29:12 in T2), and its other bits are
zero. Since index XOR mix gives back p[9:0], the index and the check together
identify the key exactly, so a check match inside the addressed bucket is a key
match.

Valid bits are flip-flops beside the tables, two per bucket: 2,048 for T1,
shared by both copies, and 2,048 for T2. A way belongs to the dictionary only
while its valid bit is set, and the contents of an invalid way are never used,
because they may be left from an earlier dictionary or from BIST. Every valid
bit is cleared in one cycle at each restart, so a Clear costs no cycle.

The Step
--------

The aligner hands the step engine one token a step. A token holds bytes b0 and
b1, a byte count of 1 or 2, and flags for the first and last token of a strip.
An empty strip gives one token with a count of 0 that is both first and last.
A token with a count of 0 that is last but not first ends the strip with no
further byte, and only the final codes follow. Only the last token of a strip
may hold one byte.

The engine keeps the current string w as its code, with its parent code and
its last byte where they are known, and the next free code n. A step with two
bytes makes three lookups at once: t1a (w, b0), t2 (w, b0, b1) and t1b (b0, b1).
Each lookup sees every entry created by earlier steps that was not dropped,
whether it is in the SRAM, the insert queue or in flight. When t1a misses, w is
the literal b0 and b1 equals b0, t1b counts as a hit with code n, because the
entry (w, b0) created in this step is the string it looks for.

.. list-table::
   :header-rows: 1
   :widths: 5 8 8 8 16 35 20

   * - Row
     - t2
     - t1a
     - t1b
     - Codes written
     - Entries created
     - Next w (parent, last)
   * - 1
     - hit x
     - any
     - any
     - none
     - none
     - x (t1a's code if t1a hit, else unknown, b1)
   * - 2
     - miss
     - hit c
     - any
     - c
     - n = T1 (c, b1) and T2 (w, b0, b1)
     - b1
   * - 3
     - miss
     - miss
     - hit y
     - w
     - n = T1 (w, b0), and T2 (parent of w, last of w, b0) where the parent is
       known
     - y (b0, b1)
   * - 4
     - miss
     - miss
     - miss
     - w, then b0
     - n = T1 (w, b0), and T2 (parent of w, last of w, b0) where known, then
       n+1 = T1 (b0, b1)
     - b1

Row 2 and row 3 make one new code each, shared by its T1 and T2 entries, and
row 4 makes two. An entry takes code n and n then advances, whether the entry
is stored or dropped, so the stream stays standard LZW. Each code is written at
the width of n as it stands when the code is written, so row 4 writes w at
width(n) and b0 at width(n+1). A literal has no parent, so no T2 entry is made
for a string of two bytes.

The first token of a strip restarts the dictionary (valid bits cleared, queues
flushed, n = 258) and needs no lookup:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Codes written
     - Then
   * - 0
     - Clear (9), EOI (9)
     - pad, strip done
   * - 1
     - Clear (9)
     - w = b0, final codes
   * - 2
     - Clear (9), b0 (9)
     - 258 = T1 (b0, b1), w = b1 with no parent

A last token with one byte that is not the first token looks up t1a (w, b0)
alone. On a hit with code c, w becomes c. On a miss, w is written, T1 (w, b0)
takes n (which may restart the dictionary, as below) and w becomes b0. The final
codes follow.

The final codes close the strip. w is written at width(n) and n advances by one.
If n is then 4094, Clear is written at 12 bits and EOI at 9 bits, and otherwise
EOI is written at width(n). The stream is padded to a byte boundary. Entries
created in the last step may be stored or not, since the next strip restarts.

Restarts
--------

When an entry takes 4093, Clear follows the code written by the same row, and
the dictionary restarts: valid bits cleared, both queues and all in-flight
entries discarded, n = 258. The step's other lookup results and entries are
discarded, and the step finishes in the new dictionary, where only literals
exist.

.. list-table::
   :header-rows: 1

   * - Case
     - Codes written
     - Afterwards
   * - row 2 at n = 4093
     - c, Clear
     - w = b1, n = 258
   * - row 3 or 4 at n = 4093
     - w, Clear, b0 (9)
     - 258 = T1 (b0, b1) only, w = b1, n = 259
   * - row 4 at n = 4092
     - w, b0, Clear
     - w = b1, n = 258

Insert Queue
------------

The SRAMs are single-port and a row is written whole, so new entries wait in a
queue for each table (T1 and T2) with four slots. A slot holds one bucket: its
index, the row image of both ways, a mask of the ways it adds, a need_read flag
and its age. A slot keeps the age of the step that created it when later
entries join it. A new entry takes the lowest free way of its bucket by the
valid bits alone, never by SRAM contents. An entry that finds both valid bits
set is dropped (bucket full), and two entries of one step for one bucket take
the ways in the order they are created. Valid bits are set when an entry is
created and not dropped, so they always show the whole dictionary: stored,
queued and in flight.

Step k applies these rules in order. The RTL does the first two in cycle A and
the rest in cycle B.

1. Each bank of each table performs one queue operation at e1. Among the slots
   of that bank that no in-flight entry (created in step k-1) is about to merge
   into, the oldest acts. If its need_read is clear, its image is written (to
   both copies for T1) and the slot is freed. Otherwise its bucket is read (from
   t1a for T1) and need_read clears at the end of the step, so the slot can be
   written from step k+1 on. A slot that an in-flight entry will merge into is
   deferred, so that its write carries the merged image.
2. The in-flight entries of step k-1 join the queue, into the slot that holds
   their bucket if there is one and otherwise into a new slot, in the order of
   creation. Their slots were reserved when they were created.
3. The lookups of step k see the valid bits, including those of step k-1's
   entries, the ways of the in-flight entries and of the queue slots (added ways
   only) and the SRAM rows read at e0. Within each way, a queued or in-flight
   entry replaces the SRAM's. Way 0 then wins over way 1 when both match,
   because after drops one key can sit in both ways.
4. Step k creates its entries in order. An entry not dropped for a full bucket
   joins the slot, or the earlier entry of this step, that holds its bucket.
   Otherwise it needs a new slot, and if none is free (counting slots claimed by
   earlier entries of this step) it is dropped (queue full) and its valid bit is
   not set. A new slot needs a read when the bucket's other way is valid and its
   contents are not known. They are known for the three buckets that the step
   looked up, which are T1 (w, b0), T1 (b0, b1) and T2 (w, b0, b1). The buckets of
   row 2's T1 (c, b1) and of rows 3 and 4's T2 entry never count as looked up.
5. A restart clears the valid bits and discards every slot and in-flight entry,
   pending reads included. Only entries created after the restart remain, as
   in-flight entries. The first token of a strip is a restart.

The queue never stalls the step, since an entry is dropped instead, and a
decoder tolerates dropped entries. Steps freeze as a whole when no token is
ready or the output is full, and queue operations happen only in steps, so the
code stream depends on the strip's bytes alone.

Pipeline
--------

A step takes two cycles. At edge e0 the SRAMs capture the three lookup
addresses, and only the addressed bank of each table is enabled. In cycle A
(e0 to e1) each read row is compared with its key way by way and gated by the
valid bits. At the same time the three keys are compared with every queue slot
and in-flight entry, and the hit flags and codes are registered at e1. The queue
operations happen at e1. In cycle B (e1 to e2) the step is resolved, its entries
are created, next w is chosen and hashed, and the next addresses are driven to
all twelve SRAMs for e2. A bank is therefore read for lookups at e0 and used by
the queue at e1 of every step, so the two never meet. When a token or output
room is missing, the engine idles and may spend one extra cycle when it resumes.

The packer collects the codes of each step, left-aligned with the first code's
most significant bit first, into 64-bit words. At the end of a strip it pads the
last byte and flushes the last word with out_last.

BIST
----

``lzw_bist`` runs March C- on all twelve SRAMs at once through the lookup unit's
SRAM ports, with one fail bit for each SRAM. Its clock is gated through
``lzw_clock_gate`` while it is idle. It is started only when the lane is idle,
because a run overwrites the tables while the valid bits keep their state.


Top
===

Distributor
-----------

The distributor registers s_axis at the west pins in a skid buffer of two beats,
whose registered s_axis_tready does not depend on the beat presented. A
combinational path from s_axis_tid to s_axis_tready would have only 176 ps
(1.111 ns less the two 450 ps port delays and 35 ps of uncertainty). The TID is
decoded at the head of the buffer, where the beat is launched, dropped or held.
A lane has one credit, so a beat is launched only when no other beat is on its
way to that lane. The trunk has two stages: a broadcast stage with a valid bit
for each lane, running north and south along the column's west side, and a stage
for each lane's input pins in the west strip, which placement puts between the
broadcast stage and the lane (Eight-Lane Derivative, Trunks).

The drop and drain rules, which make a lane receive either a whole strip or
nothing of it, are given in the Interface Specification (Input Stream). After
rst_n the distributor holds s_axis_tready low for 20 cycles (parameter
STARTUP_CYCLES) while the ring values cross again and the lanes complete their
16-cycle hold.

Collector
---------

The collector takes each lane's words into a register of the lane's own in the
east strip (three credits per lane), which placement puts between the lane's
output pins and the arbiter, and then into a landing buffer
of three words beside the arbiter. Two words of one strip make a beat, and so
does the strip's last word alone. The third credit lets a strip's last word
enter while the two words of the beat before it still wait for the arbiter,
since their credits return a cycle after the pop. The lanes with a beat are served round robin into a
skid buffer of two beats at the east pins, which drives m_axis. A lane reset
drops the lane's words, and where the lane's packet has been opened the collector
sends the closing beat with TLAST and TUSER. The collector counts completed
strips for STRIPS_DONE and aborted ones for ABORTED from the m_axis handshakes.
A lane counts as busy in STATUS while a beat of it is in the output register or
the skid buffer, or while that beat's handshake has not yet reached the strip
count, so busy falls no earlier than STRIPS_DONE includes the strip.

Clamps and Lane Control
-----------------------

Every lane output passes a clamp in the top, an AND with the clamp enable. The
clamps are kit AND cells instantiated in ``grebe_clamp`` and kept through
synthesis, so that a netlist check can find every one. Clamps hold valid, ready,
status, data and the lane's scan outputs low. The top also holds the lane's in_valid, out_ready and
bist_start low while the lane is isolated or in reset, so that no handshake
happens on one side only.

For each lane, ``grebe_lane_control`` computes the lane's reset and clamp
release, and every consumer registers its own copy beside its loads: the lane's
rst_n pin, the distributor, the collector and each clamp, which holds its own
enable register next to its AND cells. The lane is held in reset while rst_n, its LANE_RESET bit
or its ISOLATE bit is asserted. When isolation is released, and after rst_n, the
reset and the closed clamps are held for 16 more cycles, because the lane's
flip-flops power up in an unknown state and its synchronous reset needs clock
edges to act. The clamps then open at the same edge as the reset ends. scan_mode
forces every clamp open, so that scan never closes one and the lanes' chains
reach the top's ports.

Register Ring and BIST Control
------------------------------

The ring node runs on ring_clk, answers its own address range and passes every
frame on one cycle later. Its registers and their rules are given in the
Interface Specification (Register Ring and Register Map). The ring's write
effects cross into clk through two-flop synchronizers: ISOLATE and LANE_RESET as
levels, and every BIST start and every clear as a toggle of its own bit, which
takes effect two to three clk cycles after the ring edge that captured it.
Status and the flags and counts that the ring clears are kept in the bridge
(``grebe_ring_bridge``), set by registered events from the units, and reach
ring-domain copies through a handshake, so every frame is answered in one
ring_clk cycle. The clk side's status word and its acknowledge keep their
values through rst_n, and the word changes only as the acknowledge toggles, so
it is still whenever ring_clk may take it. The acknowledge is cleared only
while the ring is in reset, and the ring side does not take the answer to its
first request after ring_rst_n. The first sample after rst_n carries the reset
values.

The distributor decides idleness, because it holds the state that a start
must be judged against. A lane is idle when it is not isolated, not in reset,
has no strip open at s_axis, no beat in the skid buffer, trunk or lane port, its
sts_busy (registered twice on its way from the east strip) is low and no run is
in progress. An honoured start pulses the lane's bist_start and blocks the
lane's beats in the same cycle. A refused start sets BIST_REFUSED. The BIST
control keeps each run's state and captures done and the fail bits, and it
clears all three while the lane is held in reset.

Decisions on Lane Resets and BIST
---------------------------------

The following rules settle the cases that a lane reset or a BIST start can meet
in traffic. Their visible effects are given in the Interface Specification.

- s_axis accepts a beat whenever the skid buffer has room, because a registered
  s_axis_tready cannot depend on TID. A beat for a lane in reset, isolated, in
  BIST or draining is dropped and flagged, and a beat whose TID names no lane is
  dropped and counted.
- After a lane reset the distributor drains the lane's open strip at s_axis up to
  its TLAST beat, and a dropped beat drains its strip in the same way, so a lane
  never starts on a stale tail. The rasterizer must end a strip before restarting
  it.
- A lane reset aborts every strip of the lane whose m_axis packet has not ended.
  Each lane has a completed-strip count on the ring, and the rasterizer resends
  from the first strip that the count does not include.
- A lane is held in reset whenever it is isolated, and for 16 cycles after
  isolation is released, with its clamps closed. Isolation counts as a lane reset
  in the distributor and the collector.
- BIST idleness is decided in the top and counts beats in the skid buffer and
  trunk, so an accepted beat cannot be overtaken by a start.


Clocks and Resets
=================

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - ring_clk
     - Notes
   * - func
     - 1.111 ns
     - 10 ns
     - both levels
   * - lanes_off
     - 1.111 ns
     - 10 ns
     - top alone with every clamp closed (lane outputs unknown)
   * - scan_shift
     - 10 ns
     - 10 ns
     - scan_en and scan_mode high, both levels

The lanes are signed off in func and scan_shift, and the top in all three modes.
clk enters at the west edge next to s_axis. The top's tree serves its own
registers and the lanes' clk pins, and is balanced against each lane's
insertion delay. ring_clk has a small tree in the north band.

In each lane the SRAM clock pins are fed early against the flip-flops, by 25 to
60 ps. The SRAM view asks 50 ps of hold at every corner (55 ps with the 10%
derate of a view that has a typical corner only) on 888 inputs, and at FF a
flip-flop's clock-to-output and a short path do not cover it without that
lead. The lead helps cycle A and costs cycle B, which has the margin for it
(see Budgets).

Clock gates are instantiated only through ``lzw_clock_gate`` (BIST engine and
valid-bit groups), and synthesis may infer more. scan_en enables every clock
gate.

Flip-flops use synchronous resets, because the kit's scan flip-flop has no
asynchronous reset. rst_n and ring_rst_n are synchronous to their own clocks.
Crossings between ring_clk and clk exist only in the top. Each crossing path is
bounded by a maximum delay of one clk period, with clock latency ignored and
hold not checked, and the reason for every such exception is written beside it
in the constraints.


Test
====

Scan chains follow clock and power domains and never cross them. Each lane has
four chains on clk, brought to top ports through the clamps. The top has three
chains on clk and one on ring_clk, so it has 4N+4 scan inputs and outputs (five
on clk and 4N+6 in ``grebe_lzw8``, section Eight-Lane Derivative). The
longest chain sets the tester's shift count, so none of the top's chains may be
longer than a lane chain (1,647 flip-flops): the clk chains take the west strip
and the south and north halves of the east strip by count, each with its ports
on its strip's edge, and the ring_clk chain runs around the column. Release 1.1
had one clk chain of 4,430 flip-flops at the top, whose flush took 4,494 shifts
against the lanes' 1,711 (runs/ record 17).
Flip-flops are replaced by scan flip-flops after the floorplan and the chains
are stitched by location after a first global placement. Once the lane's clock
tree stands, each lane chain is regrouped by clock leaf, its first and last
flip-flops kept beside the ports, so that a shift path between flip-flops of one
leaf needs no hold delay (release 1.4, runs/ record 19). scan_en gets a buffer
tree at both levels.

scan_mode is a static test input, high through shift and capture and set by case
analysis in scan_shift. It opens every clamp, so the clamp enable, which is on
a chain and takes shift data, never blocks the lanes' scan outputs. scan_mode
may rise only while VDD_LZ is on. The SRAMs are not on a chain, and BIST covers
them.


Power
=====

The UPF puts ``grebe_lzw`` on VDD and VSS and every lane instance
(``g_lane[*].u_lane``) in a switched domain on VDD_LZ and VSS. VDD_LZ is switched
by the board regulator, so the design has no power switch cells. The clamps are
the isolation of the lane domain's outputs, with clamp value 0 and the clamp
enable as the isolation signal, and are placed in the parent, so no cell is
inserted. The ring, configuration and scan chains never cross the domains.

The kit's SRAM view carries its own clock and leakage power (about 2.5 mW at
900 MHz). The flow derives a run-time copy of that view without power groups and
names it at both levels, so the specification's 1.5 mW is the whole of each
SRAM's power, 18 mW a lane.

The lane grid has rails on M1 and M2 and straps on M5 and M6, and it ends on M6
with VDD_LZ and VSS pins there. The top adds straps on M7 and a mesh on M8 and M9
under the 50 um bump grid, with VDD_LZ and VSS bumps over the lane column and
VDD and VSS over the rest.


Floorplan
=========

Lane Floorplan
--------------

The lane is 228.7 x 116.6 um (derived under Budgets). The twelve SRAMs stand
in two rows of six along the north and south core edges. Each table's four
banks form one column of two facing pairs, one pair north and one south. In a
pair the west SRAM is mirrored (MY) and the east one is not (R0), so both pin
edges face a shared channel, which holds that table's compares. The columns run
t1a, t2, t1b from west to east, with t2, whose 18-bit check is the slowest
compare, in the middle.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - SRAM
     - 16.72 x 42.0 um, pins on the west edge on M4
   * - pin channel of a pair
     - 16.2 um
   * - gap between columns
     - 2.16 um
   * - keep-out around each SRAM
     - 1.08 um
   * - SRAM row (three columns)
     - 153.2 um, centred
   * - logic band between the rows
     - about 28 um
   * - west and east ends
     - about 37 um each

The logic band between the rows runs west to east. The aligner is at the west
end, lookup and resolution in the middle and in the channels beside every
SRAM's pins, and the packer at the east end. All lane pins lie in the band
between the SRAM rows on M4. clk, rst_n, the in_* ports (in_ready included),
bist_start, scan_en and scan_in are on the west edge, and the out_* ports
(out_ready included), bist_done, bist_fail, sts_busy and scan_out on the east
edge. The lane routes on M1 to M6.

Top Floorplan
-------------

The lanes stand in one column, all R0, with channels of at most 10 um between
them. A strip of about 50 um on the west side holds the distributor, its trunk
and the lane-input gating, and a strip of about 50 um on the east side holds the
collector and the lane-output clamps. A band of about 60 um on the north side
holds the ring, the synchronizers, the BIST control and the scan ports. The top
routes on M1 to M7, and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
   * - s_axis_*, clk, rst_n
     - middle of the west edge
   * - m_axis_*
     - middle of the east edge
   * - ring_in_*, ring_out_*, ring_clk, ring_rst_n, scan_*
     - north edge

The first cut for six lanes is 350 x 800 um, rounded up to the 50 um bump
grid: strips of about 60 um west and east of the 228.7 um lane column, six
lanes of 116.6 um with channels of 6.48 um, and a north band of about 69 um.
The bumps stand at (25 + 50i, 25 + 50j) um, so seven columns (x = 25 to 325 um)
and sixteen rows (y = 25 to 775 um) fit. The five columns over the lane column
carry VDD_LZ and VSS, and the west and east columns and the north band carry
VDD and VSS, so each rail has half the bumps of its area. The outline is fixed
at RTL freeze.

Each channel keeps 16 rows in its middle, 1.08 um clear of the lanes, for the
repeaters of the nets that cross the column. Those nets run about 240 um from
strip to strip, so a wire left whole would come near the slew limit and leave
crosstalk unanalysed. The core grid feeds these rows with VDD.

The RTL is frozen at commit 939d195, with the outlines of 228.744 x 116.640 um
for the lane and 350 x 800 um for the top, which stand in the limits as goals
on the die area. A later change of the RTL must name its reason (a report, a
review item or a failing test) in its commit.


Changes after Release
=====================

ECO Stage
---------

Each level has an ECO stage (``flow/lane/eco.tcl``, ``flow/top/eco.tcl``) that
runs on a routed database. A change set lies in ``eco/<level>/<name>/`` and
holds ``change.tcl``, which makes the edits and names the mode, the base
release and the reason, and, for a change of function, ``rtl.patch``, the RTL
change that the ECO netlist must equal. The stage reroutes incrementally, so
only new nets and nets whose pins changed lose their wires, and it writes the
same outputs as the full flow (database, DEF, netlist, SDC, parasitics, GDS
and figures) with a report of instances added, moved and resized, nets
rerouted and the share of routed wire kept from the base.

There are two modes.

* All-layer. New cells are placed on free sites near their nets, and only the
  cells listed in the change set may move. Filler is taken out and put back
  around them. Setup and hold are repaired locally if either falls below the
  base's slack.
* Metal-only. No instance is added, moved, resized or swapped. New logic is
  made by rewiring spare cells and tie cells, so only metal and via shapes
  change.

The ECO netlist is proved equivalent to the RTL with the change set's patch
applied, as the full flow's netlist is. A metal-only change set is also
compared with its base GDS: every layer that is neither metal nor via (V0
counts as a via) and every placement of a cell with shapes on those layers
must be the same, and any difference fails the change.

Spare Cells
-----------

Spare cells stand in clusters at the points of a regular grid over each
level's logic area. A cluster contains the following cells.

=========================  ======  ==========================================
Cell                       Count   Use
=========================  ======  ==========================================
INVx2                      2       inversion, or a 2:1 mux with the AO22
BUFx2                      1       buffering, a delay on a hold fix
NAND2x1, NOR2x1            2 each  two-input logic
AOI21x1, OAI21x1           1 each  complex gates
AO22x1                     1       a 2:1 mux with one inverter
AND2x2                     1       the synchronous reset of the flop
SDFHx1                     1       a scan flop
TIELOx1                    1       the cluster's tie for every input
=========================  ======  ==========================================

The kit has no MUX2 cell, so the mux is an AO22 with one inverter on the
select. Its only scan flop has no reset, so a spare flop takes a synchronous
reset through the AND2, as the design's other flops with a reset do.

=====  ======================================  ========  ======  ======
Level  Grid, less macros, halos and channels   Clusters  Cells   Supply
=====  ======================================  ========  ======  ======
Lane   10 x 6, less the SRAMs and their halos  44        572     VDD_LZ
Top    7 x 12, less the lanes and channels     29        386     VDD
=====  ======================================  ========  ======  ======

In the lane the points left are two rows in the logic band between the SRAM
rows, three columns at each end and those in the pin channels. In the top they
are the columns in the west and east strips and the row in the north band. Lane
spares are lane cells and take VDD_LZ, and top spares take VDD and never stand
within half a channel of a lane, so no spare crosses a domain. The top's count
includes a tie and eight inverters beside the version field's tie cells.

Every input of a spare, the flop's clock, scan input and scan enable included,
is tied low to the cluster's TIELO. The flops are on no clock tree and no scan
chain. A flop on the tree would load its leaf with a long wire and move the
arrivals of the registers there. A trial with every spare flop on its nearest
leaf moved ring_clk arrivals by 25 ps and took top hold from 10.6 to 2.4 ps in
the flow's measure. A change that uses a flop joins its clock to the nearest
leaf of the clock it needs. The scan chains stay as tested, since adding a flop
to a chain changes the tester's patterns.

Version Field
-------------

The version field of ID is driven by eight tie cells, one a bit, in
``grebe_revision``. They are kept untouched through synthesis and layout and
grouped in one row beside their loads, with a spare tie and eight spare
inverters two rows above. A bit is changed in metal by moving its loads to a
spare inverter whose input takes the bit's own tie. Its value in this release
is given in the Register Map of the Interface Specification.

Budgets
=======

All delays below are at SS (0.63 V, 100 C) with 5% OCV derates, 35 ps of setup
uncertainty and the SRAM view's 10% derate. Fixed figures come from the kit's
Liberty, and logic figures are allocations.

Lane Outline
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - twelve SRAMs, 12 x 16.72 x 42.0 um
     - 8,427 um²
   * - 6,588 scan flip-flops and 27,164 other cells, as placed
     - 5,204 um²
   * - cells and macros
     - 13,631 um²
   * - core at 53% utilization
     - 25,964 um²

Two thirds of the flip-flops are valid bits. The estimate of 3,280 um² of logic
placed the first netlist at 64% in a 210 x 105 um outline, so the
outline was corrected from the placed area, never by padding or cutting
function. At about two to one, a core of 25,964 um² is 226.8 x 114.5 um, and
the die is 228.7 x 116.6 um. The figures come from the first lane placement,
which stands at 52.7% with its taps.

Lane Utilization
----------------

Lane utilization is measured on the placed lane, before the clock tree is
built. It is the area of the twelve SRAMs and of every standard cell, taps
included, divided by the core area, which is the box of the placement rows
(226.8 x 114.48 um, 25,964 um²). Fill and decap cells are not counted, and
neither are the keep-outs around the SRAMs.

The placed lane must be within 2 points of the specification's 53%, that is
from 51% to 55%. Two points are 519 um², about a tenth of the lane's logic area.
The outline is frozen, so the figure moves only with the netlist. Above 55% the
logic band between the SRAM rows loses the room that the clock tree, hold repair
and later ECO cells need. Below 51% the lane holds area that it does not use, and
its outline should be derived again from the placed area.

The clock tree and hold repair add about 1.3 points after placement. The routed
figure is reported but not judged.

Cycle A
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - SRAM clock to output (218, derated 10%)
     - 240
   * - read data wire and buffering to the compares
     - 63
   * - 18-bit check compare with valid gating
     - 137
   * - way select (way 0 first) and bypass select
     - 126
   * - register setup
     - 25
   * - setup uncertainty
     - 35
   * - SRAM clock lead (credit)
     - -40
   * - total
     - 586

Cycle A has about 0.5 ns to spare in the 1,111 ps period. The logic rows
include the 5% derate.

Cycle B
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - register clock to output
     - 95
   * - resolution (row select, restart and same-step tests)
     - 116
   * - next-w select
     - 95
   * - hash (one XOR level, byte mix computed a step ahead) and bank decode
     - 74
   * - address source select (lookup, queue slot, BIST)
     - 63
   * - fan-out to 96 address and 12 enable pins, up to about 150 um of wire
     - 210
   * - SRAM setup (50, derated 10%)
     - 55
   * - setup uncertainty
     - 35
   * - SRAM clock lead (charge)
     - 40
   * - total
     - 783

Cycle B has about 0.3 ns to spare, which covers the 25 to 60 ps of SRAM clock
lead that hold at FF needs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside
   * - s_axis in, to the skid buffer at the west pins
     - 450 ps
     - 626 ps
   * - s_axis_tready out, from its register
     - 450 ps
     - 626 ps
   * - m_axis out, from the output register at the east pins
     - 550 ps
     - 526 ps
   * - m_axis_tready in, to the output skid buffer's enables
     - 550 ps
     - 526 ps
   * - ring in and out
     - 4 ns
     - 5.97 ns
   * - lane inputs and outputs
     - 333 ps (30%)
     - 743 ps (70%)

The inside figure is the period less the outside delay and the uncertainty. The
top's trunk registers give each lane port most of a cycle. The top registers
every lane input in its west strip beside the lane's pins and every lane output
in its east strip beside the lane's pins, so the outside part of a lane path is
one register's clock to output or setup, one clamp or gating cell and up to
50 um of wire, about 0.2 ns. The lane's constraints therefore put 30% of the
period outside at every port, and leave 70% to the lane for the logic behind its
ports (the aligner's buffer write and the packer's output).

Latency
-------

The budget is 16 cycles of the 18 that the specification allows from the last
byte in to the EOI beat out (definition in the Interface Specification). The
measured column is the path of a final beat of one byte after an even number of
bytes, whose EOI word leaves the lane with the collector's credits free. Each
stage ends at the clock edge named in the table. The figures come from the
latency run with the testbench's stage monitor, in the simulator, on the RTL of
commit 504a40b (Testbench, Stage Figures). The collector's third credit, added
since, leaves this path unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Measured
     - Ends when
   * - input register
     - 1
     - 1
     - the beat is launched on the trunk
   * - trunk
     - 2
     - 2
     - the lane takes the beat
   * - lane input
     - 1
     - 1
     - the aligner forms the last token
   * - aligner
     - 1
     - 1
     - the step engine takes the last token
   * - step
     - 3
     - 2
     - the step's codes are pushed
   * - final codes
     - 1
     - 1
     - the final codes are pushed
   * - packer flush
     - 2
     - 2
     - the last word enters the packer's output register
   * - lane output
     - 1
     - 1
     - the collector takes the last word
   * - collector trunk
     - 2
     - 2
     - the beat enters the output register
   * - pairing and arbitration
     - 1
     - 0
     - (same edge)
   * - output register
     - 1
     - 1
     - m_axis takes the beat
   * - total
     - 16
     - 14
     -

A step takes two cycles from the edge that takes its token, and pairing and
arbitration act in the cycle that loads the output register, so this path is two
cycles shorter than the budget. Three stages take more cycles in particular
tails of a strip. Nothing else on the path waits while m_axis is ready and no
other lane has output.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Stage
     - Tail of the strip
     - Cycles
   * - lane input and aligner
     - An odd number of bytes precedes a final beat of even size. The byte that
       the aligner holds from the earlier beat pairs with the first byte of the
       final beat, and the last byte goes alone into a token one step later.
       After an even number of bytes the last two bytes share a step instead.
     - +1 (-1 after an even number)
   * - packer flush
     - The final codes start a new 64-bit word or cross into one. The packer
       keeps a full word until the next codes arrive, so the word before the
       last leaves with the final codes and the last word a cycle later.
     - +1
   * - lane output
     - The last word is the first of its 128-bit beat, and the word before it
       left the packer d cycles earlier, with d below 4. With two credits a
       lane, the two words of the previous beat held both credits in the
       collector until that beat was issued, and the credits return through a
       register. The collector's third credit takes the last word in at once.
     - +(4 - d), at most +3, with two credits; none with three

With two credits a lane the three added up to 14 + 1 + 1 + 3 = 19 cycles. They
meet whenever an odd number of bytes precedes a final beat of even size, the
final codes start or cross into a new word and the stream has an odd number of
64-bit words, because the final codes then complete the word before the last
one a cycle ahead of the last word. The ``tails`` case set holds strips of each
kind, and on the RTL of commit cb4c5f7 its latency run measured 19 cycles, while
the ``latency`` set gave 18. The collector therefore takes three credits and a
landing buffer of three words a lane (Collector), and the worst case becomes
14 + 1 + 1 = 16 cycles.

A dictionary restart at the strip's end adds no cycle of its own. A strip that
ends at a restart writes every code from 258 to 4093 once, so where its last
word begins depends only on the kind of ending. With Clear and EOI as the final
codes (33 bits), and after a restart in a one-byte last token, a step of row 2
or a step of row 4 at 4092, the last word is the second of its beat, and these
strips end in at most 15 cycles with two credits. After a restart in a step of
row 3 or 4 at 4093 the final codes cross into a word that opens a beat, which
gave 18 cycles with two credits, since such a strip has an even length.

The worst case is 16 cycles against the limit of 18, a margin of two cycles.
The bench's latency run takes both case sets, and its maximum is this worst
case.

IR Drop
-------

The specification allows 3% of static drop at 1.25 times the power of all lanes
on random data. Static drop is linear in current, so that is 2.4% at the
workload's power. It is shared as 0.3% in the lane, which is fed over all its M6
straps and needs about 0.2%, and 2.1% in the top, whose VDD_LZ has only half the
bumps over the column and scales to about 1.9%. Each bump is modelled as several
feed points across its pad.

The top's static drop run takes each lane as one load on VDD_LZ and one on VSS,
at the power of the lane's own sign-off run. The load is drawn at a single node
of the lane, joined at 1 mOhm to the middle of every rectangle of the lane's
supply pins in its abstract, which are the middle and the two ends of each of
its M6 straps of the net. The straps enter the top's grid as M6 metal under the
top's M7 straps. The top's figure at a lane is therefore the common voltage of
those points, and it includes the M6 run from the top's vias into them. The
lane's own run feeds every one of its M6 straps at the full supply over their
whole length.

A lane cell's drop in the chip is taken as the top's drop at that lane plus the
lane's own drop at the cell, for VDD_LZ and VSS, and the drop of VDD is the
top's alone (``make ir-column``). The sum errs on the high side, since the top
draws each lane's current at a few points of its straps while the lane spreads
it over them. The worst sum of each rail must be at most 3% of the supply at
1.25 times the power, which is 2.4% at the workload's power, and the shares of
0.3% and 2.1% remain the targets of each level's own sign-off.

Output Band
-----------

Every code covers at least one byte, so a lane writes at most 12 bits a cycle
while it takes one byte a cycle. Six lanes then need 72 of m_axis's 128 bits,
56% (eight would need 75%). The rest covers half-filled last beats, closing
beats, Clear and EOI codes and padding.

Top Strips
----------

The west trunk carries one 145-bit beat bus with a valid and a credit return for
each lane past every point of the column. The east side carries each lane's
words (74 bits with valid and last) from the lane to the collector, so at most
three lanes' bundles, about 220 wires, pass any point of a half column. On M5
alone (48 nm pitch) that is about 15 um of tracks at full use and 30 um at half
use, M7 (64 nm pitch, shared with the straps) adds room, and the rest of each
50 um strip holds the registers, clamps and repeaters.


Eight-Lane Derivative
=====================

The specification's nominal configuration is eight lanes, 96 SRAMs as placed
and eight bytes a cycle at s_axis. Beside the six-lane release, which is kept
as released, a second top level ``grebe_lzw8`` places eight copies of the
unchanged lane for a printer line with a faster rasterizer. It is the same
design with other parameters, built from the same checkout, and its ports,
registers and rules are those of ``grebe_lzw`` with N = 8 (Grebe-LZW Interface
Specification, Eight-Lane Derivative). Clocks, modes, supplies, resets and port
prefixes are those of ``grebe_lzw``.

Build
-----

The lane is built once from its frozen sources and both tops take its GDS, LEF,
timing views, netlist and parasitics. ``make signoff`` signs it off in the same
run as both tops and holds its layout to the release's recorded digests, time
stamps aside.
``grebe_lzw8``'s top module is written by ``scripts/derive_top.py`` from
``grebe_lzw``'s source with only the module name and two parameter defaults
changed: NUM_LANES = 8 and CLK_CHAINS = 5, the number of the top's own clk
scan chains, which is 3 in ``grebe_lzw``. Every unit has one source.

Both tops run through the same layout scripts. They find the lanes, pins and
bump columns by query and derive the outline, the column, the strips, the grid
and the chains' port spans from the lane count and the lane's size, and each
top's own settings (``flow/top/setup.tcl``, with ``flow/top/grebe_lzw8.tcl``
over it for the derivative) hold only what differs: the scan chains, the lane
chains' port edges and the clock tree's skew bound. ``grebe_lzw``'s release
layout rebuilds byte for byte from the shared scripts.

Outline and Floorplan
---------------------

The column is 8 x 116.640 + 7 x 6.48 = 978.48 um tall, from y = 2.16 to
980.64 um, and the outline is 350 x 1,050 um on the 50 um bump grid (367,500
um2, the limit of the die area goal). The strips are 60.5 um west and 60.8 um
east of the 228.744 um lanes, as in ``grebe_lzw``. The die is 71.5 um taller
than the column (67.8 um in ``grebe_lzw``), and with the column 2.16 um above the
south edge the north band is 69.4 um (65.6 um). The lanes stand in one column, all R0, lane 0 at the
north, with channels of 6.48 um, each with 16 rows of repeaters, so that no wire
crosses the column whole.

s_axis, clk and rst_n are within 40 um of the middle of the west edge (485 to
565 um), and m_axis within 40 um of the middle of the east edge. The ring and
test controls are on the north edge.

Trunks
------

On the placed top the stream pins' middles stand at y = 521.9 um (west) and
515.5 um (east), and the lanes' stream pins run from 46.5 to 934.7 um (in_*)
and from 47.1 to 916.1 um (out_*). The distributor's trunk thus reaches 475 um
south and 413 um north, and the collector's 469 um south and 401 um north,
against 360 and 282 um, and 349 and 274 um, in ``grebe_lzw``.

Each trunk keeps its two stages. Placement puts each stage where its pins and
loads pull it: the broadcast stage and the collector's landing and output
stages beside the stream pins, the distributor's lane port stage between y =
157 and 819 um, and the collector's first stage between 316 and 584 um. The
placed timing of every stage at SS, with hold at FF (``make top8-trunks``,
placement estimates, ideal clocks), leaves the smallest setup slack of +123.6
ps from the lane port stage into the lanes, so no stage is added, and the
End-of-Information latency stays 16 cycles (Latency). Moving the lane port
stages level with their lanes' pins lost 65 ps of setup at the route stage and
took more hold buffers, since their valid and credit logic stays at the
arbiter, and is not used.

Clock Tree
----------

clk enters at the west edge among the s_axis pins, and its tree spans the
1,050 um column. The tree is balanced against each lane's insertion delay as in
``grebe_lzw``, with a skew bound of 15 ps against ``grebe_lzw``'s 30. With the
30 ps bound the lanes' registers came 16 to 43 ps after the top registers' mean
at SS and -4 to +24 ps at FF, on the extracted wires of the finish stage, and
with 15 ps 24 to 38 ps and 3 to 16 ps, none early at FF (runs/ record 18). A
lane whose registers are early at FF needs hold delay on its outputs into the
collector: asking each lane's clock pin 25 ps earlier put the lanes within -10
to -3 ps at FF and raised the top's hold buffers from 1,534 to 2,769 on the same
placement. On the release layout, whose tree was built again after the grid
change below, the lanes came 19 to 34 ps after the top's mean at SS and 8 to 16
ps after it at FF, with 1,820 hold buffers at the top (release 1.3). On release
1.4's layout they come 33 to 59 ps after it at SS and 10 to 30 ps at FF, with
862 hold buffers, the repair now aimed at its margin (runs/ record 19). The
finish stage reports each lane's arrival against the top's mean at both
corners.

Grid and Bumps
--------------

The grid is ``grebe_lzw``'s, derived from the outline: M7 straps onto the
lanes' M6 pins, an M8 and M9 mesh over the die, M9 straps under every bump
column, VDD_LZ and VSS over the column and VDD and VSS in the strips and the
north band. The bumps stand at (25 + 50i, 25 + 50j) um, 7 columns by 21 rows,
in the same chessboard: 24 bumps of VDD, 50 of VDD_LZ and 73 of VSS.

Two things were designed at the lanes' supply nodes from the six-lane drop
maps, where the worst VDD_LZ drop lies at the lane whose straps meet the mesh
least well. First, the M8 mesh carries VDD_LZ, VSS and VDD in turn, one strap
of each net a pitch, and the lanes stand 123.12 um apart. At ``grebe_lzw``'s
pitch of 25 um the eight lanes met the mesh at eight phases, and the top lane's
M7 straps crossed four VDD_LZ straps against five for the others: its static
drop read 2.37% (2.14% once the second change below was in), against the 2.1%
of the top's budget. An offset that gave every lane five VDD_LZ straps left
four lanes with four VSS straps, and VSS read 2.29%. The derivative's mesh is
therefore laid at 24.624 um, a fifth of the lane pitch, so that every lane meets
it as the southern lane does, with five straps of each net. Second, the bump
row at y = 975 um reaches across the column's north edge, where the VDD_LZ
straps ended at the top lane's last M8 strap and the north band's VDD straps
began. Its VDD_LZ bumps landed on no strap and were taken as VSS. The VDD_LZ
straps now go on over those pads, and the VDD straps start 2 um clear of them.
Neither change touches ``grebe_lzw``, whose grid has no pad across the
column's edge and keeps its pitch.

Scan
----

The lane chains keep their 1,647 flip-flops and set the shift count. The top's
5,636 clk flip-flops lie about 1,860 in the west strip and 3,780 in the east,
where the collector stands, so four chains by strip would leave two of about
1,900 in the east. Five chains split the west strip by count into a south and
a north part (930 and 929 flip-flops in release 1.5) and the east strip into
three (1,259 each), and the ring_clk chain (436) runs around the column as in
``grebe_lzw``. Each runs out from its ports along the outer
half of its strip and back along the inner half. Their ports stand on their
strip's edge at the end of their part of the column, the chains of one edge
dividing its height evenly. The lane chains' ports stand beside their lanes,
scan_in on the west edge and scan_out on the east edge: from the two southern
lanes the north edge lies 900 um away, and those scan outputs, timed in the
functional modes too, missed the clock by 39 ps on global routes with their
ports on the north edge.

ID, Cells and SRAMs
-------------------

ID reads NUM_LANES = 8, and its version field is that of the Register Map
(Interface Specification). In release 1.5's build the top synthesizes to
20,815 cells besides its eight lanes (16,611 besides six), and its release
layout holds 31,413 cells, 490 of them spare cells in 37 clusters on a grid of
7 by 16 over its core. The eight lanes hold 96 SRAMs.

Latency and Output Band
-----------------------

The latency path of Latency has no stage that depends on the lane count, and
the bench's latency run gives 16 cycles on the derivative too. On random data
eight lanes need 96 of m_axis's 128 bits a cycle (75%). The collector's round
robin and its landing buffers sustain it: in the sustained random-data run with
all eight lanes offered at once, the smallest lane takes 0.999 bytes a cycle.


Model Checking
==============

The lookup pipeline and its insert queues were model-checked in Murphi while
the engine's RTL was being written, with two models at the smallest size at which
requests collide: two banks of two rows with two-way buckets, two queue slots a
table, a two-letter alphabet and eight entries, the last of which restarts the
dictionary. The pipeline model steps edge by edge (e0, e1, e2) through both T1
copies, T2, the valid bits, both queues and the in-flight entries, and compares
every lookup with a reference map of the dictionary. The message model states
the same protocol as messages between the step engine, the queue and one SRAM
bank with no fixed timing, and an unexpected message is an error. ``make model``
runs both (about three minutes), and ``make model-faults`` shows each of nine
seeded faults caught on an error trace.

The models found no fault in the rules above. They showed that every queued or
in-flight way has its valid bit set, so the compares against the queue and the
in-flight entries need no valid-bit gate, while the compare against the SRAM
row does. Way 1 is only taken while way 0 is valid, so only a way-1 entry needs
a read for modify. The message model needed four rules that the fixed pipeline
gives for free, because every SRAM operation ends within its step: responses
carry a restart epoch, a slot is freed only once its write is done, an entry
that joins a slot under write makes it write again, and the remembered row of a
looked-up bucket takes the entries made after the lookup. These rules become
mandatory if latency is ever added behind the SRAM wrapper.

The models leave out the code stream, full size, writes at e0, BIST and reset
in mid-strip. Stale SRAM rows are replaced by a fixed stale row at each restart
to keep the state count near one million. Each seeded fault's trace is replayed
on the lane's own hash by a strip of the ``review`` case set, and the model
tests and the testbench run those strips.


Verification
============

The self-checking testbench drives ``grebe_lzw`` from the Interface
Specification and compares every strip with the reference model's stream. Its
runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - random data on every lane, sustained, strips of at least 2 KiB. Prints
       lane_bytes_per_cycle and gives the activity for power
   * - repetitive
     - repetitive data, sustained, many t2 hits and bypass cases. Prints
       lane_bytes_per_cycle
   * - widths
     - strips ending at each code-width boundary, and EOI after a Clear
   * - full
     - full dictionaries with restarts in rows 2, 3 and 4, sustained. Prints
       lane_bytes_per_cycle
   * - short
     - empty, one-byte and two-byte strips, sparse TKEEP, null beats
   * - backpressure
     - random m_axis_tready and s_axis gaps
   * - resets
     - each reset alone in mid-traffic, and an access in the first cycle after
       each
   * - isolation
     - isolation in mid-strip, the power sequence and the 16-cycle hold
   * - bist
     - BIST on an idle lane, a start refused when busy, a start raced against a
       beat
   * - ring
     - every register, the answer rules, clears against events, bad TIDs
   * - latency
     - final beats of 1, 2, 15 and 16 bytes. Prints eoi_latency_cycles

The project's own checks cover what sign-off does not:

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - clamp check
     - on the final netlists, every lane output reaches top logic only through a
       clamp, and no VDD cell is inside a lane
   * - four-state run with the lanes off
     - with VDD_LZ off (lane outputs unknown), the top outputs and the ring stay
       known
   * - BIST on the final netlists
     - BIST started from the ring passes on each lane's final netlist
   * - scan flush
     - a pattern shifted through every chain, lane chains through the clamps
   * - flat timing
     - both levels timed together with their parasitics
   * - SLVT share
     - at most 25% of the cells at each level
   * - utilization and channels
     - lane utilization 53%, channels between lanes at most 10 um
   * - floorplan and settings check
     - in CI, the placed design and the flow settings against utilization,
       keep-outs, pin sides, macro orientation, chains and routing layers

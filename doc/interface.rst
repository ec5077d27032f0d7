=================================
Grebe-LZW Interface Specification
=================================

Grebe-LZW (``grebe_lzw``) compresses the strips of a rendered band into TIFF
LZW. A strip arrives as one packet on a 128-bit AXI4-Stream input, and the
packet's TID names the lane that compresses it. Each of the NUM_LANES lanes
(``lzw_lane``, six in ``grebe_lzw`` and eight in its derivative ``grebe_lzw8``,
section Eight-Lane Derivative) takes one byte a cycle. The packed codes of
a strip leave as one packet on a 128-bit AXI4-Stream output, with TID set to
the lane. Control and status are reached over a register ring on its own clock.
The lanes are placed on the switched rail VDD_LZ, the top on the always-on rail
VDD, and every lane output passes a clamp in the top.

The code stream and the lane's internal rules are defined in the Grebe-LZW
Specification (sections Code Format and Lane). This document defines what is
seen at the ports of both levels and at the registers. Every input is sampled,
and every output launched, on the rising edge of the clock named for it.
NUM_LANES may be 6, 7 or 8, and N stands for it below.


Top-Level Ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 7 51

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - clk
     - in
     - 1
     -
     - west
     - 900 MHz (1.111 ns) in operation, 100 MHz in scan shift
   * - rst_n
     - in
     - 1
     - clk
     - west
     - synchronous active-low reset of the clk domain, ARESETn of both streams
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - west
     - input beat valid
   * - s_axis_tready
     - out
     - 1
     - clk
     - west
     - driven from a register, independent of the beat presented
   * - s_axis_tdata
     - in
     - 128
     - clk
     - west
     - byte j in bits 8j+7:8j, lower j earlier in the strip
   * - s_axis_tkeep
     - in
     - 16
     - clk
     - west
     - bit j high when byte j is data, any pattern
   * - s_axis_tlast
     - in
     - 1
     - clk
     - west
     - last beat of the strip
   * - s_axis_tid
     - in
     - 4
     - clk
     - west
     - lane number, 0 to N-1
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - east
     - output beat valid
   * - m_axis_tready
     - in
     - 1
     - clk
     - east
     - output beat accepted
   * - m_axis_tdata
     - out
     - 128
     - clk
     - east
     - code bytes, byte i in bits 8i+7:8i
   * - m_axis_tkeep
     - out
     - 16
     - clk
     - east
     - contiguous from bit 0
   * - m_axis_tlast
     - out
     - 1
     - clk
     - east
     - beat holding End of Information, or the closing beat of an aborted strip
   * - m_axis_tid
     - out
     - 4
     - clk
     - east
     - lane that wrote the strip
   * - m_axis_tuser
     - out
     - 1
     - clk
     - east
     - strip aborted, high only on the closing beat of an aborted strip
   * - ring_clk
     - in
     - 1
     -
     - north
     - 100 MHz (10 ns), asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - north
     - synchronous active-low reset of the ring
   * - ring_in_valid, ring_in_write, ring_in_ack
     - in
     - 1 each
     - ring_clk
     - north
     - incoming frame
   * - ring_in_addr
     - in
     - 16
     - ring_clk
     - north
     - incoming frame, byte address
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - north
     - incoming frame, data
   * - ring_out_valid, ring_out_write, ring_out_ack
     - out
     - 1 each
     - ring_clk
     - north
     - outgoing frame
   * - ring_out_addr
     - out
     - 16
     - ring_clk
     - north
     - outgoing frame, byte address
   * - ring_out_data
     - out
     - 32
     - ring_clk
     - north
     - outgoing frame, data
   * - scan_en
     - in
     - 1
     - clk, ring_clk
     - north
     - shift enable of every chain, also enables every clock gate
   * - scan_mode
     - in
     - 1
     - static
     - north
     - high through scan shift and capture, opens every clamp
   * - scan_in
     - in
     - 4N+4
     - clk, ring_clk
     - north; chains 4N to 4N+2 west and east
     - chain inputs
   * - scan_out
     - out
     - 4N+4
     - clk, ring_clk
     - north; chains 4N to 4N+2 west and east
     - chain outputs

The external delays below are the specification's. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - s_axis_*
     - clk
     - 450 ps
     - 450 ps
   * - m_axis_*
     - clk
     - 550 ps
     - 550 ps
   * - ring_in_*, ring_out_*
     - ring_clk
     - 4 ns
     - 4 ns

Scan chain k runs from scan_in[k] to scan_out[k]. Chains 4i to 4i+3 are the
four chains of lane i, and their outputs pass the lane's clamps. Chains 4N to
4N+2 are the top's clk chains: 4N over the west strip, with its ports on the west
edge, and 4N+1 and 4N+2 over the south and north halves of the east strip, with
their ports on the east edge, south and north of the m_axis band. Chain 4N+3 is
the top's ring_clk chain, with its ports on the north edge. Each of the top's
chains is no longer than a lane chain, so that the lane chains set the shift
count. The chains are stitched after
placement, so in the RTL scan_out is driven low and scan_in and scan_en are not
read. In functional operation scan_en and scan_mode are held low, and scan_mode
may rise only while VDD_LZ is on.


Input Stream
============

A strip is the sequence of beats of one TID up to and including a beat with
s_axis_tlast high. Beats of different TIDs may be interleaved in any order. A
beat is transferred at a clk edge at which s_axis_tvalid and s_axis_tready are
both high, and s_axis_tready does not depend on s_axis_tid or on any other
field of the beat presented.

Byte j of a beat is s_axis_tdata[8j+7:8j] and is part of the strip when
s_axis_tkeep[j] is high. Kept bytes follow each other in the strip in order of
rising j, and null bytes are skipped wherever they sit, so any TKEEP pattern is
legal. A beat with TKEEP all zero and TLAST low carries nothing. A beat with
TKEEP all zero and TLAST high ends the strip, and a strip made of that beat alone
is empty. There is no upper limit on the length of a strip.

The top accepts a beat whenever its input skid buffer has room. Accepted beats
are passed to the lanes in the order in which they were accepted. A beat whose
lane cannot take it yet (its input buffer is full) waits, and it holds back
every beat accepted after it, whatever their lane. While beats are held back
and the skid buffer is full, s_axis_tready is low.

Every accepted beat is judged when it reaches the head of the input buffer,
which is the cycle after its acceptance unless earlier beats are waiting. It is
dropped when its TID names no lane, or when its lane is held in reset,
isolated, running BIST or draining at that point. A beat whose TID names no lane
is counted in BAD_TID and has no other effect. Every other dropped beat sets its
lane's bit in DROPPED. A lane is draining from the moment one beat of a strip
is dropped, or the lane enters reset with a strip open at s_axis, until the TLAST
beat of that strip has been accepted (and dropped). A lane therefore never
receives part of a strip. An accepted beat still in the skid buffer or the trunk
when its lane enters reset is dropped as well.


Output Stream
=============

The codes of one strip leave as one packet with m_axis_tid set to the lane.
Byte i of a beat is m_axis_tdata[8i+7:8i], and the code stream's bytes follow
each other in order of rising i and then from beat to beat. m_axis_tkeep is
contiguous from bit 0, every beat of a strip except the last has TKEEP all
ones, and bytes outside TKEEP are zero. The beat that holds the strip's End of
Information has m_axis_tlast high. m_axis_tuser is low on every beat of a
complete strip.

A lane writes its strip as 64-bit words. The collector pairs them in order, and
the first word of a pair goes to m_axis_tdata[63:0] and the second to
m_axis_tdata[127:64]. When a strip has an odd number of words, its last beat
holds one word in bits 63:0. Once m_axis_tvalid is high, the beat and all its
fields are held until it is accepted.

Beats of different lanes may be interleaved, and beats of one lane are in order.
The lanes are served round robin, so while m_axis_tready stays high a lane with a
beat ready waits for at most N-1 beats of other lanes besides those already in
the output stage.

A strip is aborted when its lane is reset (by its LANE_RESET bit, by isolation
or by ring_rst_n) before the beat with its End of Information has been
accepted. Every word and half-paired beat of that lane still in the collector is
dropped. Beats of the lane already in the output stage (the one presented on
m_axis and at most one behind it) are still sent, and a strip whose TLAST beat
is among them is complete. If the lane's packet is then open on m_axis (at
least one beat sent and no TLAST yet), it is closed with one beat that has TDATA
zero, TKEEP zero, TLAST high, TUSER high and the lane's TID, and the lane's bit
in ABORTED is set. A strip of which no beat has left is not closed, because no
packet was opened. rst_n abandons open packets without a closing beat, because
both partners of the stream are reset with it.


Register Ring
=============

The ring carries frames from node to node, one frame a ring_clk cycle.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - a frame is present
   * - write
     - 1
     - high for a write, low for a read
   * - ack
     - 1
     - set by the node that answered the frame
   * - addr
     - 16
     - byte address
   * - data
     - 32
     - write data, or read data once answered

ring_out_* is driven from registers. A frame sampled on ring_in_* at a rising
edge of ring_clk appears on ring_out_* after that edge and stays there for one
cycle, so each node delays the ring by one cycle. The node owns the addresses
RING_BASE to RING_BASE + 0xFF (parameter RING_BASE, default 0x0100).

A frame is answered when valid is high, ack is low and the address is in the
node's range. A write then updates the register by its access rule and leaves
data unchanged, a read replaces data with the register's value, and both set ack.
Every other frame, and every field not named here, passes unchanged. In a
cycle with valid low, the other fields pass unchanged too. An address
in range that is not a register below, including one whose bits 1:0 are not
zero, is answered as well. A write to it is ignored and a read returns 0.

A write to ISOLATE, LANE_RESET or BIST_START takes effect in the clk domain
within 4 clk cycles of the ring_clk edge that captures it, which is before the
next ring_clk edge, at which the acknowledged frame can be sampled downstream.
Registers that show clk-domain state are copies kept current by handshakes. A
change in the clk domain, and an event that sets a flag or counts, reaches the
copy within 8 ring_clk cycles. A read returns the value held before the edge
that captures the frame, so a change that lands on the same edge is seen by
the next read. A clearing write shows in the copy at once, so a read in the
next ring_clk cycle returns the bits cleared. Where a write to clear and a new
event land on the same edge, the event wins. An event in the 8 ring_clk cycles
before, or the 4 clk cycles after, the edge that captures a clearing write may
be cleared by it or not, and that order is free. Any later event sets the flag
or counts.


Register Map
============

Offsets are from RING_BASE. Bit i of a lane field belongs to lane i, bits for
lanes at or above N read 0 and ignore writes, and bits not listed read 0. The
reset value is the value after ring_rst_n. Access is RO (read only), RW, WO
(write only, reads 0), W1C (write 1 to clear a bit) or WC (any write clears).

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 12 57

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C5A0406
     - [31:16] 0x4C5A, [15:8] layout version, 0x04 in this release, [7:0]
       NUM_LANES (6 here)
   * - 0x04
     - ISOLATE
     - RW
     - all lanes 1
     - [N-1:0] lane isolated (clamps closed and lane held in reset)
   * - 0x08
     - LANE_RESET
     - RW
     - all lanes 1
     - [N-1:0] lane held in reset
   * - 0x0C
     - BIST_START
     - WO
     - 0
     - [N-1:0] write 1 to start BIST on the lane
   * - 0x10
     - BIST_STATE
     - RO
     - 0
     - [7:0] BIST running, [15:8] BIST done (a run finished, and no start or
       lane reset since)
   * - 0x14
     - BIST_REFUSED
     - W1C
     - 0
     - [N-1:0] a start was refused
   * - 0x18
     - STATUS
     - RO
     - 0
     - [7:0] lane busy, [15:8] strip open at s_axis
   * - 0x1C
     - DROPPED
     - W1C
     - 0
     - [N-1:0] an accepted beat for the lane was dropped
   * - 0x20
     - ABORTED
     - W1C
     - 0
     - [N-1:0] a strip of the lane was closed with TUSER high
   * - 0x24
     - BAD_TID
     - WC
     - 0
     - [15:0] beats accepted whose TID named no lane, saturating at 0xFFFF
   * - 0x40 + 4i
     - BIST_FAIL_i
     - RO
     - 0
     - [11:0] SRAM failed in lane i's last run (numbering as bist_fail)
   * - 0x80 + 4i
     - STRIPS_DONE_i
     - RO
     - 0
     - [15:0] strips of lane i that left m_axis with TLAST and TUSER low, wrapping

The version field of ID names the layout revision of the block. It rises by
one with each later revision of the layout, including one made in metal alone,
so software can tell revisions of the same RTL apart. Its bits come from tie
cells that a metal change can rewire, and it does not change with NUM_LANES.

ISOLATE and LANE_RESET are held in the ring domain. Every other register shows
clk-domain state through a copy kept current by handshakes, and a write to clear
one crosses into clk. After ring_rst_n these copies read 0 until the next copy
arrives, within 8 ring_clk cycles, and the state behind them is cleared by
rst_n, by lane resets where stated, and by writes. While rst_n is low a copy
shows its earlier value or the reset value. It shows the state after the reset
within 8 ring_clk cycles of the release. The count behind STRIPS_DONE_i
advances when the TLAST beat of a complete strip is accepted on m_axis, and
only rst_n clears it. BIST_STATE and BIST_FAIL_i follow the lane's
bist_done and bist_fail, so a lane reset clears them.

A lane is busy in STATUS while its sts_busy is high or any beat or word of it is
in the top (skid buffer, trunk, collector or output stage), and until the count
behind STRIPS_DONE_i includes each strip of the lane whose TLAST beat has been
accepted. A beat that carries nothing makes its lane busy only while it is in
the top. A strip is open at s_axis from the time its first beat reaches the
head of the input buffer until its TLAST beat does, dropped beats included, so
bit 8+i is high while lane i is draining.

After a lane reset, from 8 ring_clk cycles after the edge that captures the
write, software reads STATUS until lane i is not busy and then reads
STRIPS_DONE_i. STATUS and the STRIPS_DONE counts are copied together, so the
count includes every strip that the lane has completed. The source resends
from the first strip of that lane that the count does not include, and must
first end any strip left open at s_axis with a TLAST beat.


Lane Ports
==========

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 8 7 58

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - clk
     - in
     - 1
     -
     - west
     - lane clock, from the top's tree
   * - rst_n
     - in
     - 1
     - clk
     - west
     - synchronous active-low reset, driven by a top register
   * - in_valid
     - in
     - 1
     - clk
     - west
     - input beat valid
   * - in_ready
     - out
     - 1
     - clk
     - west
     - driven from a register, independent of in_valid
   * - in_data
     - in
     - 128
     - clk
     - west
     - byte j in bits 8j+7:8j
   * - in_keep
     - in
     - 16
     - clk
     - west
     - bit j high when byte j is data, any pattern
   * - in_last
     - in
     - 1
     - clk
     - west
     - last beat of the strip
   * - out_valid
     - out
     - 1
     - clk
     - east
     - output word valid
   * - out_ready
     - in
     - 1
     - clk
     - east
     - output word accepted
   * - out_data
     - out
     - 64
     - clk
     - east
     - code bytes, byte i in bits 8i+7:8i
   * - out_keep
     - out
     - 8
     - clk
     - east
     - contiguous from bit 0, all ones except on the last word of a strip
   * - out_last
     - out
     - 1
     - clk
     - east
     - last word of the strip
   * - bist_start
     - in
     - 1
     - clk
     - west
     - one-cycle pulse, starts BIST when the lane is idle
   * - bist_done
     - out
     - 1
     - clk
     - east
     - a run finished and no start since
   * - bist_fail
     - out
     - 12
     - clk
     - east
     - bit k high when SRAM k failed in the last run
   * - sts_busy
     - out
     - 1
     - clk
     - east
     - strip open, data or codes held in the lane, or BIST running
   * - scan_en
     - in
     - 1
     - clk
     - west
     - shift enable, also enables every clock gate
   * - scan_in
     - in
     - 4
     - clk
     - west
     - chain inputs
   * - scan_out
     - out
     - 4
     - clk
     - east
     - chain outputs

The lane's stream ports follow the same rules as the top's streams. A beat is
taken at an edge at which in_valid and in_ready are both high, and a word is
given at an edge at which out_valid and out_ready are both high. Byte and TKEEP
rules for in_* are those of s_axis. Once out_valid is high, the word is held
until it is taken. Every word of a strip except the last is full, the last has
out_last high, and bytes of out_data outside out_keep are zero. The stream of a
strip depends on its bytes alone, whatever the beat shapes and stalls on either
side.

The top holds in_valid, out_ready and bist_start low in every cycle in which the
lane is isolated or its rst_n is low, so no transfer happens at an edge at which
the lane is in reset. in_ready, out_valid, sts_busy and bist_done are low after
every edge at which rst_n is sampled low. in_ready is high in the first cycle
after reset ends, and low while BIST runs.

A start is taken only when sts_busy is low, and ignored otherwise. A run writes
and reads all twelve SRAMs at once with March C- (ten operations on each of the
256 rows), and ends within 3,000 clk cycles of the start. bist_done falls at the
start and rises at the end of the run, and bist_fail is cleared at the start.
SRAMs 0 to 3 are banks 0 to 3 of table t1a, 4 to 7 those of t1b and 8 to 11
those of t2. A lane reset stops a run and clears bist_done and bist_fail.


Latency and Throughput
======================

Latency is counted in clk cycles at the top's ports. Let the strip's final beat
be accepted at edge t, and let k be the number of kept bytes of that beat ahead
of its last kept byte. The last byte is in at t + k, because the lane takes one
byte a cycle. The count ends at the edge at which the m_axis beat holding the
strip's End of Information is accepted. It is measured on every strip whose
final beat carries at least one byte and reaches a lane with an empty input
buffer, while m_axis_tready stays high and no other lane has output pending
until the count ends. A final beat accepted at least 150 cycles after the lane's
previous beat reaches an empty buffer. When a beat is accepted, up to seven
beats of its strip, itself included, can still be in the top and the lane (two
in the input skid buffer, one on its way to the lane and four in the lane's
buffer), and the lane takes their 112 bytes in 112 cycles. Every run that has
such strips prints the largest count as ``FIGURE eoi_latency_cycles N``. The
specification's limit is 18 cycles (figure bench_max_eoi_latency_cycles).

Throughput is measured for each lane at s_axis in a sustained run, as the kept
bytes accepted for the lane in a window of 32,768 clk cycles that starts 400
cycles after the first beat, divided by 32,768. In a sustained run every lane
is offered its next beat whenever the top can take it (the source holds
s_axis_tvalid high and takes the lanes in turn, with beats of 16 bytes but for
the last beat of each strip), m_axis_tready is always high, and every strip is
at least 2,048 bytes.
Every sustained run (random data, repetitive data and full dictionaries)
prints the smallest lane's figure as ``FIGURE lane_bytes_per_cycle X`` with
three decimals. The specification's limit is at least 0.995 (figure
bench_min_lane_bytes_per_cycle). The random-data run is also the workload for
power.


Resets
======

Each reset is synchronous to its own clock. A reset ends at the first edge of its
clock at which it is sampled high, and the first cycle after the reset is the
cycle that follows that edge. No port accepts or gives a transfer at an edge at
which the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Effect
     - First cycle after
   * - rst_n
     - Resets every clk register of the top and every lane. Beats in the top,
       strips in the lanes and open packets on both streams are abandoned, and
       no closing beat is sent. The rasterizer and the band store are reset
       with it. The ring and its registers keep their state, so ISOLATE and
       LANE_RESET keep holding their lanes once their values have crossed
       again. A BIST start that reaches clk while rst_n is low is lost and sets
       no flag. One that reaches it in the startup that follows is refused and
       sets BIST_REFUSED. An edge at which rst_n is sampled low carries no
       transfer on either stream.
     - s_axis_tready stays low for 19 cycles while the ring values cross again
       and the released lanes complete the 16-cycle hold. It is high from the
       20th cycle, and the first beat accepted is delivered to a lane that is
       neither isolated nor held by LANE_RESET. m_axis_tvalid stays low until a
       lane has a beat.
   * - ring_rst_n
     - Returns every ring register to its reset value. ISOLATE and LANE_RESET
       then isolate every lane and hold it in reset, which aborts open strips as
       a lane reset does. Frames sampled while ring_rst_n is low are discarded
       and ring_out_valid is low after them.
     - A frame sampled at the first edge at which ring_rst_n is high is answered,
       with the reset values of the map.
   * - Lane reset (LANE_RESET bit)
     - Asserts that lane's rst_n. Beats for the lane in the top are dropped, a
       strip open at s_axis is drained, the lane's strips are aborted at m_axis
       and a BIST run stops. The other lanes and the ring are not affected.
     - The lane leaves reset within 8 clk cycles of the ring_clk edge that
       captures the clearing write. A beat accepted after that is delivered
       unless the lane is draining. One accepted earlier may be dropped, with the
       rest of its strip.
   * - Isolation (ISOLATE bit)
     - Closes the lane's clamps and asserts its rst_n, with the effects of a lane
       reset. The top holds the lane's in_valid, out_ready and bist_start low.
     - The lane stays in reset with its clamps closed for 16 clk cycles after
       the released bit reaches clk. Then the clamps open, and reset ends unless
       LANE_RESET holds it. A beat accepted 24 or more clk cycles after the
       capturing ring_clk edge is delivered.


Power-Down and Power-Up
=======================

VDD_LZ feeds every lane and is switched by the board regulator, so the lanes are
powered down and up together. ISOLATE must be set for every lane before
VDD_LZ falls, and must stay set until VDD_LZ is back and stable.

Power-down follows these steps:

1. Stop sending strips and wait until STATUS shows every lane not busy. Strips
   still in a lane when isolation is set are aborted as on a lane reset.
2. Write ISOLATE with every lane bit set. The clamps are closed and the lanes are
   held in reset before the acknowledged frame can be sampled downstream.
3. The regulator may then drop VDD_LZ.

While VDD_LZ is off, every clamped lane output reads 0 in the top, whatever the
lane drives. m_axis_tvalid stays low apart from closing beats, s_axis accepts
beats and drops them as beats for isolated lanes, and the ring answers as usual.
scan_mode must stay low.

Power-up follows these steps:

1. The regulator restores VDD_LZ, and the board reports it stable.
2. Write ISOLATE with the lane bits cleared, and clear LANE_RESET if it is set.
3. Each lane is held in reset for 16 clk cycles after the released bit reaches
   clk, with its clamps closed, because the lane's flip-flops come up in an
   unknown state and its synchronous reset needs clock edges to act. Its clamps
   then open and its reset ends at the same edge.
4. Send strips. A beat accepted 24 or more clk cycles after the ring_clk edge
   that captured the write is delivered.


BIST Control
============

BIST is started by writing 1 to a lane's bit in BIST_START. The top honours a
start only when the lane is idle: not isolated, not in reset, no strip open for
it at s_axis, no beat for it in the skid buffer or trunk, its sts_busy low and no
run in progress. Otherwise the start is refused, BIST_REFUSED is set for the lane
and nothing else changes. From the edge at which a start is honoured until the
run ends, beats accepted for the lane are dropped and flagged in DROPPED, with
the rest of their strip. BIST_STATE shows the run in progress and then done, and
BIST_FAIL_i holds the result.


Contention
==========

The table gives the outcome wherever two requests meet on one address or
resource. Rows marked internal have no effect at the ports beyond the code
stream, which the lane rules of the Grebe-LZW Specification define exactly.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Two new entries of one step for one bucket (internal)
     - They take the free ways in the order in which they are created. An entry
       that finds both ways valid is dropped, and the code counter advances for
       it all the same.
   * - New entry for a bucket already waiting in the insert queue (internal)
     - It joins that queue slot's row image, so one write carries both ways.
   * - Lookup of a key held in the queue or created in the previous step
       (internal)
     - The lookup sees it. Within each way, a queued or in-flight entry
       replaces the SRAM's. Way 0 then wins over way 1 when both match.
   * - New entry finding its table's queue full (internal)
     - The entry is dropped and its valid bit stays clear. The step never stalls.
   * - Beat for a lane that is in reset, isolated, running BIST or draining
     - Accepted, dropped and flagged in DROPPED, with the rest of its strip.
   * - Beat whose TID names no lane
     - Accepted, dropped and counted in BAD_TID (TID N to 15). No lane's strip
       is affected.
   * - Beat for a lane whose input buffer is full
     - Waits, and holds back every later beat of every lane.
   * - BIST start for a lane that is busy, in reset or isolated, or already
       running BIST
     - Refused and flagged in BIST_REFUSED.
   * - BIST start and a beat for the same lane that was accepted before the
       edge at which the start is judged, and is still in the top
     - The beat wins. The start is refused and the strip is compressed intact.
   * - BIST start and a beat for the same lane near the same time
     - The order is free, because the start crosses from ring_clk. Either the
       beat is delivered and the start refused, or the start is honoured and the
       beat is dropped with the rest of its strip and flagged. No beat reaches a
       lane during BIST.
   * - Lane reset or isolation and beats for that lane near the same time
     - The order is free within the crossing. A strip is either delivered
       whole or aborted and drained, never delivered in part.
   * - Lane reset and an open m_axis packet of that lane
     - Beats already in the output stage complete, then the closing beat with
       TUSER follows.
   * - Ring read and a change of the register on the same edge
     - The read returns the old value. The next read returns the new one.
   * - Write to clear (W1C flag, or BAD_TID) and a new event on the same edge
     - The event wins. The flag stays set, and the count holds the new events.
   * - Two frames for one register on consecutive cycles
     - They act in ring order.
   * - Beats from several lanes ready for m_axis
     - Round robin, one beat at a time.


Eight-Lane Derivative
=====================

``grebe_lzw8`` is the same design as ``grebe_lzw`` with eight lanes (N = 8) and
five clk scan chains of the top's own, built beside it from the same sources
and the same lane layout. Its ports, registers and rules are those above with
N = 8, except as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ``grebe_lzw``
     - ``grebe_lzw8``
   * - lanes (N)
     - 6
     - 8
   * - ID reset value
     - 0x4C5A0406
     - 0x4C5A0408
   * - TID reaching a lane
     - 0 to 5
     - 0 to 7
   * - TID dropped and counted in BAD_TID
     - 6 to 15
     - 8 to 15
   * - scan_in, scan_out width
     - 4N+4 = 28
     - 4N+6 = 38
   * - top's own clk chains
     - 3 (chains 24 to 26)
     - 5 (chains 32 to 36)
   * - ring_clk chain
     - 27
     - 37
   * - lane chains' ports
     - north edge
     - beside each lane: scan_in on the west edge and scan_out on the east
       edge, within the lane's height
   * - [N-1:0] register fields
     - 6 bits
     - 8 bits

Lane i stands i places from the north end of the column in both tops. In
``grebe_lzw8`` chains 4i to 4i+3 of lane i enter on the west edge and leave on
the east edge level with the lane. Chains 32 and 33 serve the south and north
halves of the west strip, with their ports on the west edge at the column's
south and north ends. Chains 34, 35 and 36 serve the east strip in three parts
of equal count, with their ports on the east edge at the column's south end,
at the south end of its middle third and at its north end. Chain 37 is the
ring_clk chain, with its ports on the north edge. Each of the top's chains is
shorter than a lane chain (1,647 flip-flops), so the lane chains set the shift
count in both tops.

The streams, the register ring, the resets, the power-down rules and the
latency and throughput definitions are unchanged. With eight lanes at one
byte a cycle the collector must carry up to 96 of m_axis's 128 bits a cycle.

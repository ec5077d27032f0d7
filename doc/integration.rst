===========================
Grebe-LZW Integration Notes
===========================

Grebe-LZW is delivered as one hardened block, ``grebe_lzw``, which holds six
hardened copies of the lane ``lzw_lane``. The lanes stand in one column on the
switched rail VDD_LZ, and the logic of the top (distributor, collector, clamps
and register ring) sits beside them on the always-on rail VDD. The chip connects
three supplies, two clocks, two resets, two 128-bit AXI4-Stream interfaces, the
register ring and the scan ports. What is seen at the ports and registers is
defined in the Grebe-LZW Interface Specification, and the design and its
budgets in the Grebe-LZW Specification. Each figure below names the run record
or README that gave it. The timing, power and drop figures rest on the SRAM's
typical-only view and are estimates.


Outline and Pins
================

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Signal routing
     - Supply
   * - ``grebe_lzw``
     - 350 x 800 um on the 50 um bump grid
     - M2 to M7, pins on M4 (west and east) and M5 (north)
     - straps on M7, mesh on M8 and M9, pins on the M9 straps
   * - ``lzw_lane``
     - 228.744 x 116.640 um
     - M2 to M6, pins on M4
     - rails on M1 and M2, straps on M5 and M6, pins on the M6 straps

Both outlines are frozen and stand in the locked limits as die area goals
(280,000 um² and 26,700 um²). The lanes are placed R0 in one column with
channels of 6.48 um, and each lane keeps a halo of 1.08 um clear at its west and
east edges. Each channel keeps 16 rows in its middle for the repeaters of the
nets that cross the column, fed from VDD, and holds only buffers (runs/ record
13). A strip
of about 50 um on the west side holds the distributor, its trunk and the
lane-input gating, a strip of about 50 um on the east side holds the collector
and the lane-output clamps, and the north band holds the ring, the
synchronizers, the BIST control and the scan ports. The block uses the metal
layers up to M9, and its M9 straps lie under the bump pads. The chip must route
nothing over it.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Edge
     - Layer
     - Place
   * - clk, rst_n, s_axis_*
     - west
     - M4
     - within 40 um of the middle of the edge
   * - m_axis_*
     - east
     - M4
     - within 40 um of the middle of the edge
   * - ring_clk, ring_rst_n, ring_in_*, ring_out_*, scan_en, scan_mode,
       scan_in, scan_out
     - north
     - M5
     - along the north edge
   * - VDD, VDD_LZ, VSS
     - top face
     - M9
     - straps under the bumps of each net

The lane's signal pins lie on M4 in the band between its two SRAM rows. clk,
rst_n, the in_* ports, bist_start, scan_en and scan_in are on the west edge, and
the out_* ports, bist_done, bist_fail, sts_busy and scan_out on the east edge.
Its VDD_LZ and VSS pins are its M6 straps, 33 shapes of each net (runs/ record
09).


Bumps and Supplies
==================

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Feeds
     - Bumps
   * - VDD
     - 0.7 V, always on
     - the cells of the top, clamps included
     - 19
   * - VDD_LZ
     - 0.7 V or off
     - the lanes, through the top's M7 straps onto their M6 pins
     - 37
   * - VSS
     - 0 V
     - both levels, joined in metal
     - 56

The bumps stand at (25 + 50i, 25 + 50j) um, in seven columns and sixteen rows.
Over the lane column they carry VDD_LZ and VSS, and elsewhere VDD and VSS, so
each rail has half the bumps of its area. The assignment below is the one that
the top's sign-off feeds, at points 2 um apart on the M9 strap of the bump's net
under its 16 um pad.

.. list-table::
   :header-rows: 1

   * - Bump row y (um)
     - x = 25 and 325
     - x = 75, 175, 275
     - x = 125, 225
   * - 25, 125, ..., 725
     - VDD
     - VSS
     - VDD_LZ
   * - 75, 175, ..., 675
     - VSS
     - VDD_LZ
     - VSS
   * - 775
     - VSS
     - VDD
     - VSS

The specification allows 3% of static drop at 1.25 times the power of all lanes
on random data, which is 2.4% at the workload's power. It is shared as 0.3% in
the lane and 2.1% in the top, because the drops of the two levels add. The
top's analysis takes each lane as one load at its supply pins, and the lane's
analysis feeds its M6 straps at the full supply.

.. list-table::
   :header-rows: 1

   * - Figure, at the workload's power
     - Measured
     - Limit
     - Source
   * - Static drop in the lane, VDD_LZ and VSS
     - 0.21% and 0.18%
     - 0.3%
     - runs/ record 14
   * - Static drop in the top, VDD, VDD_LZ and VSS
     - 1.41%, 2.02% and 1.85%
     - 2.1%
     - runs/ record 14
   * - Worst drop across both levels at 1.25 times the power, VDD_LZ, VSS
       and VDD (``make ir-column``)
     - 2.80%, 2.55% and 1.76%
     - 3%
     - runs/ record 14
   * - Power of the block
     - 165.5 mW, of which the six lanes take 155.3 mW
     - none
     - runs/ record 14
   * - Power of one lane
     - 25.9 mW, of which 18.8 mW in its twelve SRAMs
     - none
     - runs/ records 14 and 07

The SRAM power is the specification's 1.5 mW a macro, which replaces the power
of the kit's view. No run gives the leakage with VDD_LZ off.


Power Sequence
==============

VDD_LZ is switched by the board regulator. The block has no power switch, and
all lanes go off and on together. The power state table has VDD_LZ off with VDD
on, and no state with VDD off. Each lane output passes a clamp in the top, an
AND gate on VDD whose enable comes from a register beside the gates. That
register is cleared while the lane's ISOLATE bit is set and during the hold after
it is cleared. While a lane is isolated the top also holds its in_valid,
out_ready and bist_start low.

Power-down is done by the ring and then the regulator. Strips stop, STATUS must
show all lanes idle, and ISOLATE is written with all lane bits set, which closes
the clamps and holds the lanes in reset. VDD_LZ may fall after that write
has been acknowledged. While VDD_LZ is off the top outputs and the ring stay
known, s_axis accepts beats and drops them, and scan_mode must stay low, because
it opens the clamps.

Power-up runs the other way. VDD_LZ must be back and stable before ISOLATE is
cleared. Each lane is then held in reset with its clamps closed for a fixed
number of clk cycles, because its flip-flops come up unknown and their
synchronous reset needs clock edges. The clamps open at the same edge as the
reset ends. The hold and the first cycle at which a beat is delivered are given
in the Interface Specification (Power-Down and Power-Up).


Clocks and Resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - clk
     - west
     - 1.111 ns in func and lanes_off, 10 ns in scan_shift
     - balanced against each lane's insertion delay
   * - ring_clk
     - north
     - 10 ns in all modes, asynchronous to clk
     - tree in the north band

Values cross between ring_clk and clk only inside the top, through two-flop
synchronizers and held words, and the top's sign-off lists each crossing. rst_n and ring_rst_n are active low and
synchronous to their clocks, and rst_n is the ARESETn of both streams.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the port registers, from the block's pin
     - SS
     - TT
     - FF
   * - clk
     - 521.8 ps
     - 387.1 ps
     - 310.1 ps
   * - ring_clk
     - 387.5 ps
     - 295.3 ps
     - 242.2 ps

The figures come from the top's sign-off of runs/ record 14. Inside each lane
the clock reaches the lane's registers 308.0 ps (SS) and 174.7 ps (FF) after the
lane's clk pin, and the top's tree is balanced against that delay (runs/ record
10). The port registers of clk lie within 7.3 ps of their mean at SS and those
of ring_clk within 17.5 ps. The port budgets below count from the mean clock
arrival at the port registers. The chip's tree must therefore deliver clk and
ring_clk to the block's pins early by these delays, so that the registers
beside the block see the same edge as those inside it.


Port Budgets
============

The budgets are the external delays of the specification. Each input is driven
by a BUFx4_ASAP7_75t_R and each output drives 10 fF. Setup uncertainty is 35 ps,
hold uncertainty 10 ps, and the derate is 5% early and late. The minimum delays
are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - stream in
     - s_axis_* and rst_n in, s_axis_tready out
     - clk
     - 450 ps
     - 450 ps
   * - stream out
     - m_axis_* out, m_axis_tready in
     - clk
     - 550 ps
     - 550 ps
   * - ring
     - ring_in_* and ring_rst_n in, ring_out_* out
     - ring_clk
     - 4 ns
     - 4 ns
   * - scan on clk
     - scan_en, scan_mode and scan_in[26:0] in, scan_out[26:0] out
     - clk
     - 10% of the period
     - 10% of the period
   * - scan on ring_clk
     - scan_in[27] in, scan_out[27] out
     - ring_clk
     - 4 ns
     - 4 ns

s_axis_tready is driven from a register, independent of the beat presented.
The scan ports keep a tenth of the period on the tester side in all modes,
because outside scan shift the tester holds the scan inputs still and ignores
the scan outputs. Inside the block, each lane port leaves 30% of the period to
the top, which registers the lane's inputs and outputs beside its pins.


Scan and Test Mode
==================

The block has 4N+4 scan chains, 28 with six lanes. Chains 4i to 4i+3 are the
four chains of lane i, and their outputs pass the lane's east clamps. Chains
4N to 4N+2 (24 to 26) are the top's clk chains, one for each region of the top,
and chain 4N+3 (27) is its ring_clk chain. No chain crosses a clock or power
domain. The lanes' scan ports and the ring_clk chain's are on the north edge;
each of the top's clk chains has its ports on the edge beside its region, as
the table gives (y from the die's south edge, 800 um die).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Region; ports
     - Flip-flops each
   * - 0 to 23 (lanes)
     - clk
     - lane i for chains 4i to 4i+3; north edge
     - 1,647, inverting
   * - 24 (top)
     - clk
     - west strip; west edge, y 634 to 694 um
     - 1,482
   * - 25 (top)
     - clk
     - south half of the east strip by count; east edge, y 300 to 355 um
     - 1,474
   * - 26 (top)
     - clk
     - north half of the east strip by count; east edge, y 500 to 560 um
     - 1,474
   * - 27 (top)
     - ring_clk
     - around the lane column; north edge, in above the west strip, out
       above the east strip
     - 346

The top's chain lengths follow its placement and are those of release 1.5
(runs/ record 20); the gate-level flush fails if any of the top's chains is
longer than a lane chain. In release 1.1 the top had one clk chain of 4,430
flip-flops, which set the flush at 4,494 shifts.

A flush of the whole block takes 1,711 shifts, set by the lane chains
(Testbench, Gate-Level and Four-State Runs). Shift runs at 100 MHz on both clocks with scan_en and
scan_mode high. scan_en also enables the clock gates. scan_mode is a static
test input, high through shift and capture, and it opens the clamps to let the
lane chains reach the top's ports. It may rise only while VDD_LZ is on. The
SRAMs are on no chain and are tested by BIST, started from the ring.


Views
=====

``make handoff`` gathers the views of both levels from the final layouts and
the whole sign-off run of each level under ``build/handoff/lzw_lane/`` and
``build/handoff/grebe_lzw/``, with a manifest that gives each file's checksum,
source and commit. It rebuilds nothing.

.. list-table::
   :header-rows: 1

   * - View
     - ``lzw_lane``
     - ``grebe_lzw``
   * - GDS
     - the routed lane
     - the routed top with the six lanes' GDS merged
   * - LEF abstract
     - as the top's layout and sign-off read it
     - the block for the chip
   * - Liberty timing model
     - SS, TT and FF, as the top's sign-off read them
     - SS, TT and FF
   * - netlist
     - final
     - final, the lanes as instances
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF
   * - SDC
     - func and scan_shift, each standing alone
     - func, lanes_off and scan_shift, each standing alone
   * - UPF
     -
     - the power intent of the block and its lanes
   * - static drop maps
     - VDD_LZ and VSS
     - VDD, VDD_LZ and VSS

The corners are the kit's stock corners, with SS at 0.63 V and 100 C.

Each hand-off SDC stands alone: plain SDC commands in ps and fF that source no
file and call no procedure, so any timer reads it with the hand-off netlist. The
port budgets are those of the interface specification and count from the mean
clock arrival at the block's registers. Each delay names by ``-reference_pin``
the one register clock pin of its clock whose arrival lies nearest that mean at
SS, TT and FF at once; the head of the file names the pin and gives its arrival
and the mean at each corner, within 2 ps of each other on the release layouts.
``make handoff-sdc-check`` reads each hand-off SDC with the hand-off netlist,
SPEF and Liberty views, at SS and at FF in a timing session without any helper,
and compares the slack of every path that the sign-off reported from or to a
port with the sign-off's own, within 5 ps. The project's constraints under
``constraints/`` keep the sign-off command's helper, which finds that pin
anew on each layout; they are not for the chip.

The SRAM ``fakeram_256x64`` has a timing view at the typical corner only. Its
arcs and checks take a derate of 10% at all corners, its power is set to 1.5 mW
a macro, and the figures that pass through it (timing in the lane, lane and
block power, static drop) are estimates. The SRAM has no drawn layout. It is an
empty cell in both GDS files and must be replaced by the real macro before the
chip's DRC and LVS.


Power Intent
============

The UPF (``upf/grebe_lzw.upf``, UPF 2.1) puts the top in domain PD_TOP on VDD
and VSS and each lane instance ``g_lane[i].u_lane`` in a domain PD_LANEi on
VDD_LZ and VSS. Each lane has two isolation strategies, both in the
parent with clamp value 0 and sense low. ISO_LANEi_EAST covers the lane's
outputs and is controlled by ``g_lane[i].u_east_clamp/enable``, and
ISO_LANEi_WEST names in_ready alone, which passes the west clamp and its
``g_lane[i].u_west_clamp/enable``. The strategies describe the clamp gates that
the RTL already holds, and no tool is expected to insert isolation. The supplies
have port states (VDD on, VDD_LZ on or off, VSS ground), the domains have power
states (PD_TOP on only, each PD_LANEi on or off), and the power state table has
two states, RUN and LANES_OFF, in both of which VDD is on.

Instance names are those of the flattened netlist. The control nets named
``enable`` exist in the RTL only. In the netlist each is the output of the gate
that joins its clamp's enable register with scan_mode.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads the UPF
     - What covers the power intent there
   * - sign-off command
     - no, it judges neither the UPF nor which supply a cell is on
     - grid, drop and LVS of each supply net
   * - synthesis and layout
     - no, the grid scripts connect VDD, VDD_LZ and VSS themselves
     - clamp check on the final netlists and DEF
   * - four-state simulation
     - no, a stand-in lane drives its outputs unknown while VDD_LZ is off
     - the lanes-off runs on the RTL and the netlist
   * - equivalence check
     - no
     - the clamps are kit cells, compared like other logic
   * - UPF check (``make upf-check``)
     - all of it
     - the power states, and each lane output against its strategy's control
       instance, clamp cell, clamp value and sense on the synthesized and final
       netlists
   * - drop maps (``make ir-maps``)
     - the voltages of the port states
     - none

The UPF is therefore checked against the netlists and the RTL by a script of
the project, but no tool of the flow has used it to implement or simulate the
block.


Lane Count
==========

NUM_LANES is a parameter of ``grebe_lzw`` and is 6 in this build. It may be 6 to
8, and throughput follows at one byte a cycle a lane. Six lanes were chosen
because they come nearest the planned instance count (runs/ record 00). A
change of NUM_LANES changes these:

- s_axis_tid and m_axis_tid name lanes 0 to N-1, and the lane fields of the
  registers and the NUM_LANES field of ID follow.
- The scan ports are 4N+4 wide.
- The UPF needs a domain and two isolation strategies for each lane, which are
  written out lane by lane. The UPF check fails on a lane in no domain.
- The outline, the bumps over the column and the locked die area goal change,
  since the column grows by one lane and one channel for each lane (350 x 1,050
  um for eight lanes in runs/ record 03).
- The lanes take 56% of the m_axis band at six lanes and 75% at eight
  (Grebe-LZW Specification, Output Band).
- The block's power, its static drop and its placed instances follow (about
  237,000 at six lanes and 314,000 at eight, runs/ record 00).


Known Limits
============

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - End-of-Information latency
     - 16 cycles in the worst case, against the specification's 18
     - specification (Latency), runs/ record 14
   * - Static drop of VDD_LZ in the top
     - 2.02% against 2.1% (estimate)
     - runs/ record 14
   * - Static drop across both levels, at 1.25 times the lanes' power
     - 2.80%, 2.55% and 1.76% against 3% (estimates)
     - runs/ record 14
   * - Placed cells of all levels
     - 244,762, against the plan's corrected 241,000
     - runs/ records 00 and 14
   * - Setup and hold of the top, sign-off
     - +83.6 ps at SS, +14.4 ps at FF
     - runs/ record 14
   * - Flat timing across both levels
     - +83.6 ps at SS, +13.3 ps at FF
     - runs/ record 14
   * - Slew of the nets across the lane column
     - 112.6 ps at SS, against 320 ps, with no routing track blocked
     - runs/ records 13 and 14
   * - DRC
     - the deck ran on 560 windows and left 262,990 markers in rules that stock
       blocks break too, which it does not judge
     - runs/ record 14
   * - Antennas
     - not checked, because the kit's technology LEF has no antenna rules
     - runs/ record 10
   * - SRAM view
     - typical corner only, no drawn layout
     - runs/ records 06 and 10

The top's sign-off times the lanes by their Liberty views, and its slack leaves
out paths inside the lanes. The flat timing run links the netlists and
parasitics of both levels and covers them.

Spare Cells and Later Changes
=============================

Both levels carry spare-cell clusters, 44 in each lane (572 cells on VDD_LZ)
and 29 in the top (377 cells on VDD) plus a spare tie and eight spare
inverters beside the version field's tie cells. The Specification (Changes after
Release) gives the mix, the places and the ties. Spare flops are on no clock
tree and no scan chain until a change uses them.

A later change is made as follows.

1. Write a change set in ``eco/<level>/<name>/``: ``change.tcl`` with the mode
   (``metal_only`` or ``all_layer``), the base release and the reason, the
   edits, and for a change of function ``rtl.patch`` against the released RTL.
2. Run ``make <level>-eco-<name>``. It runs the ECO stage on the release
   database, writes the report of what changed, proves the ECO netlist equal to
   the patched RTL and, for a metal-only change, compares the base layers of
   the GDS with the release's.
3. Run the sign-off command on the ECO's layout, at least its timing checks at
   SS and FF, before the change is taken, with ``-D layout=build/<level>/eco/<name>``
   and an output folder of its own. For a metal-only change on the top, a
   configuration that includes the top's and adds the frozen check against the
   release layout judges the layers that must not change
   (``eco/release_1_4/grebe_lzw_trial.toml`` is one).
4. Raise the version field of ID in the same change: move the loads of each
   bit that changes to its spare inverter, whose input takes the bit's tie.

A spare flop is joined to the nearest leaf of the clock it needs, and its
reset comes through the cluster's AND2. Two trial change sets made for the
top's layout of release 1.4, in ``eco/release_1_4/``, show both kinds of edit.
They run at commit a0763c7 and are not part of the release.

The version field is ID[15:8] and names the layout revision. The Interface
Specification (Register Map) gives its value in this release and the rule by
which a later revision, one made in metal alone included, raises it.


Eight-Lane Derivative
=====================

``grebe_lzw8`` is a second block built from the same sources: the same lane
layout eight times in one column, with the ports, registers, clocks, modes,
supplies, resets and port budgets of ``grebe_lzw`` and N = 8 (Interface
Specification, Eight-Lane Derivative). What differs for integration is below;
everything else in these notes holds for both blocks.

.. list-table::
   :header-rows: 1

   * - Item
     - ``grebe_lzw``
     - ``grebe_lzw8``
   * - outline
     - 350 x 800 um
     - 350 x 1,050 um
   * - lanes, SRAMs
     - 6, 72
     - 8, 96
   * - bumps (7 columns)
     - 16 rows: VDD 19, VDD_LZ 37, VSS 56
     - 21 rows: VDD 24, VDD_LZ 50, VSS 73
   * - scan ports
     - 28 each way
     - 38 each way
   * - ID
     - 0x4C5A0406
     - 0x4C5A0408

The bumps follow the same chessboard, VDD_LZ and VSS over the column and VDD
and VSS elsewhere. The row at y = 975 um reaches across the column's north edge,
and its VDD_LZ bumps land on the VDD_LZ straps, which go on over those pads
while the north band's VDD straps start 2 um clear of them. The top's M8 mesh is
laid at a pitch of 24.624 um a net, a fifth of the lane pitch, against 25 um in
``grebe_lzw``, so that every lane crosses five straps of VDD_LZ and of VSS.

Scan chains of ``grebe_lzw8`` (y from the die's south edge):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Region; ports
     - Flip-flops each
   * - 0 to 31 (lanes)
     - clk
     - lane i for chains 4i to 4i+3; scan_in on the west edge and scan_out
       on the east edge, within the lane's height (lane 0 at the north)
     - 1,647, inverting
   * - 32 (top)
     - clk
     - south half of the west strip; west edge, y 2 to 62 um
     - 930
   * - 33 (top)
     - clk
     - north half of the west strip; west edge, y 921 to 981 um
     - 929
   * - 34 (top)
     - clk
     - south third of the east strip by count; east edge, y 2 to 62 um
     - 1,259
   * - 35 (top)
     - clk
     - middle third of the east strip by count; east edge, y 328 to 388 um
     - 1,259
   * - 36 (top)
     - clk
     - north third of the east strip by count; east edge, y 921 to 981 um
     - 1,259
   * - 37 (top)
     - ring_clk
     - around the lane column; north edge
     - 436

The flush takes 1,711 shifts, set by the lane chains, as in ``grebe_lzw``. The
east strip's flip-flops gather around the collector in the middle of the
column, so chains 34 and 36 run up to about 300 um from their ports to their
first flip-flop; shift runs at 100 MHz and the scan_shift mode times those
wires.

``make handoff CHECK_LEVEL=grebe_lzw8`` gathers the derivative's views under
``build/handoff8/``, as ``make handoff`` does for ``grebe_lzw``, with Liberty
views named ``grebe_lzw8_ss``, ``_tt`` and ``_ff``, the abstract
``grebe_lzw8.lef``, the UPF ``upf/grebe_lzw8.upf`` with a domain for each of
its eight lanes, and the hand-off SDC of each mode with its check. The lane's
views are the same for both blocks.

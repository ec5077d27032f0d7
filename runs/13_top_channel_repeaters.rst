Repeaters in the Channels
=========================

The top of record 12 met the 320 ps slew limit on the nets that cross the lane column only because every
other M6 track, every third M4 track and all of M2 were blocked in the channels (record 10). Those nets ran
some 240 um from the west strip to the east strip with no buffer, since the channels held no rows. The worst
of them read 307.1 ps at SS, 96% of the limit, and any later change in a channel would have broken it.

Nets across the column
----------------------

On the layout of record 12, 71 nets had pins on both sides of the column. All were buffer to buffer at
the strips' inner edges. Traced back to their registers, they fall into six groups:

.. list-table::
   :header-rows: 1

   * - Function
     - Nets
     - Why the net crosses
   * - Distributor status into the ring bridge (beats held, open packets, drops, refused BIST starts, bad TID)
     - 25
     - The distributor's counters and flags stay beside the west pins for the s_axis budget. The bridge's
       clk side, which also reads the collector, was placed in the east strip.
   * - BIST handshake between the distributor and the BIST control (started, running)
     - 12
     - The start is decided in the distributor, west. The BIST control reads the lanes' done and fail
       registers beside the east clamps.
   * - Ring bridge command path and status word
     - 12
     - The bridge's command synchronizer and status word serve the distributor and the collector alike,
       so the placer split them.
   * - Collector busy into the distributor
     - 6
     - Each lane's busy is sampled beside the east clamps and read by the distributor's BIST idle test.
   * - Lane control (reset, run, west clamp enable)
     - 12
     - Each lane's control drives its west and east clamps and the distributor's port, so one side is
       always across the column.
   * - Resets and test (core_rst_n, rst_n, scan_en, scan_mode)
     - 4
     - Die-wide nets.

Moving the ring bridge, the BIST control and the lane control into the north band, as the plan first
placed them, would send these nets some 350 um up a strip and back, longer than the crossing. A register at
the column edge shortens no wire, and every group is a one-cycle flag whose timing the specification fixes
(a BIST start within four cycles, a lane's reset hold). So the wire itself must be split.

Fix
---

Each 6.48 um channel now keeps 16 rows (4.32 um) for repeaters, 1.08 um clear of the lanes' edge rails on
VDD_LZ. The channels stay closed to global placement, which puts no logic there. After the first
legalization the closures are removed, and repair splits every wire longer than 150 um; legalization puts
the repeaters that land over a lane into the nearest channel rows. The core grid feeds those rows with VDD
through its M5 and M7 straps and an M6 strap along the channel, and the pieces of the core grid's M9 straps
and pins that fell inside the column are removed, since they stood on the VDD_LZ straps (the router's first
run met 15 such shorts). The blocked tracks are gone.

``make crossing-slews`` reports the slew at SS of every net that crosses the column or has a pin in a
channel, on the parasitics of a sign-off run (flow/common/crossing_slews.tcl).

=====================================  ====================  ====================  ====================
Top, sign-off at SS and FF             record 12 (5a15edf)   repeaters (7dbbc10)   third credit (939d195)
=====================================  ====================  ====================  ====================
Nets with pins on both sides           71                    0                     0
Nets in a channel                      none                  405                   486
Worst slew of those nets               307.1 ps (96%)        96.5 ps (30%)         110.4 ps (35%)
Nets above 80% of the 320 ps limit     5                     0                     0
Worst slew of the design               307.1 ps              136.0 ps              122.9 ps
Blocked tracks in the channels         all M2, 1 in 3 on     none                  none
                                       M4, 1 in 2 on M6
Setup WNS at SS / hold WNS at FF       +88.7 / +13.1 ps      +129.0 / +13.4 ps     +71.8 / +13.5 ps
Static drop on VDD                     1.31%                 1.34%                 1.37%
=====================================  ====================  ====================  ====================

The figures of 7dbbc10 and 939d195 (which adds the collector's third credit, 2,200 cells more in the east
strip) come from ``signoff run signoff/grebe_lzw.toml --only slack,electrical`` and ``--only power,ir`` on a
clone's layout of each commit, and the crossing figures from ``make crossing-slews`` on each run's
parasitics. The ir runs there had no lane sign-off run beside them, so they drew no lane current and their
VDD_LZ and VSS figures are not quoted. The grid, routing and LVS checks passed on the layout of 7dbbc10. The
whole sign-off of the released layout is in record 14.

Picture: 13_top_channel.png, the west end of the channel between lanes 1 and 2 on the layout of 939d195,
with its repeaters and the wires on M2 to M6.

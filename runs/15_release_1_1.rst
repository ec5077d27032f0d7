ECO stage, spare cells and the version field
============================================

Release 1.0 had no way to change its layout after tapeout. Its flow had no ECO stage and its layouts no
spare cells. This record adds the stage, puts spare-cell clusters into both released layouts through it,
and makes the version field of ID metal-programmable. It also runs two metal-only trials on the top.
Release 1.1 is not signed off yet (see What is open).

Spare cells by all-layer ECO
----------------------------

The spares change set of each level runs on the full flow's routed database (``7_finish``), and its
outputs are the level's release layout. Figures are from ``make lane-release top-release`` at commit
554b797 and the ECO reports (``eco_report.txt``).

===============================  ==================  ==================
Figure                           Lane                Top
===============================  ==================  ==================
Clusters, cells added            44, 572             29, 386
Instances moved, removed         0, 0                0, 0
Nets rerouted, new nets routed   57, 44              4, 30
Routed wire kept                 99.95%              99.98%
Equivalence with the RTL         equivalent          equivalent
Setup / hold, full flow          67.1 / 13.9 ps      32.1 / 13.2 ps
Setup / hold, after the ECO      67.1 / 13.9 ps      32.1 / 13.2 ps
===============================  ==================  ==================

Setup and hold above are the flow's own figures after extraction. The lane's whole sign-off with
``--record`` on the release layout at commit 0713d12 gave SIGNOFF PASS with 28 checks passed::

    figures: ... cell_area_um2=5606.3 wire_length_um=3.2663e+05 power_mw=25.89 period_ns=1.111
      setup_slack_ns=0.072821 hold_slack_ns=0.01329 timed_endpoints=35289
    SIGNOFF PASS lzw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ===================  ===================
Lane                   Release 1.0          With spare cells
=====================  ===================  ===================
Cells                  36,694               37,266
Cell area              5,545 um2            5,606 um2
Utilization, routed    54.0%                54.2%
Utilization, placed    52.7%                52.7%
Setup at SS            +72.5 ps             +72.8 ps
Hold at FF             +13.3 ps             +13.3 ps
=====================  ===================  ===================

The top's whole sign-off with ``--record``, on that lane's routed views, gave SIGNOFF PASS at 0713d12.
Its first try failed before judging, because ``lane-release`` builds only the SS and FF views and sign-off
also reads the TT view, which ``lane-routed-views`` then built::

    figures: ... cell_area_um2=3543.5 wire_length_um=3.7932e+05 power_mw=165.45 period_ns=1.111
      setup_slack_ns=0.043918 hold_slack_ns=0.013353 timed_endpoints=36315 exceptions=10
    SIGNOFF PASS grebe_lzw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at the top fell from +83.6 ps (release 1.0) to +43.9 ps. The full flow's own figure before the
spares was already 32.1 ps, so the loss came with the rebuilt full flow on the new lane views and the
revision ties, not with the spare cells. The path has not been read yet.

The level figures (``make level-figures``) count 37,266 lane cells and 24,467 top cells. They do not yet
count the spare cells apart from the rest. The clamp check passed on the release layouts (558 clamp gates,
373,896 lane instances on VDD_LZ, 380,286 top instances none on VDD_LZ), as did the UPF check on the final
top netlist.

A first try clocked every spare flop from its nearest leaf. That moved ring_clk arrivals by 25 ps and took
the top's hold from 10.6 to 2.4 ps in the stage's own measure, so the spare flops now have their clock tied
low like every other input, and a change that uses one joins it to a leaf.

Metal-only trials
-----------------

Both trials run on the top's release layout (``make eco-trials``). Neither is part of the release.

=======================  ==================================  ==========================================
Figure                   trial_version_03                    trial_write_seen
=======================  ==================================  ==========================================
Change                   version field 0x03                  ID bit 8 set once a write frame has left
                                                             the node since the ring's reset
Spares used              one revision inverter               OAI21 and SDFH of the nearest cluster,
                                                             flop clock on a ring_clk leaf
Instances added, moved   0, 0                                0, 0
Nets rerouted, new       2, 1                                5, 2
Routed wire kept         100.00%                             99.97%
Equivalence              equivalent to the patched RTL       equivalent to the patched RTL
Base-layer comparison    pass, 754,176 placements            pass, 754,176 placements
Setup / hold, flow       32.1 / 13.2 ps                      32.1 / 13.2 ps
=======================  ==================================  ==========================================

The base-layer comparison failed, as it must, on ``tests/cases/eco/claims_metal_only``, a lane change set
that claims metal-only while moving a spare inverter and adding a buffer (``make eco-faults``)::

    FAIL  cell lzw_lane: placements differ
      only in base:  INVx2_ASAP7_75t_R m0 *1 12.096,11.34 x1
      only in eco:  BUFx2_ASAP7_75t_R m0 *1 12.042,11.34 x1

What is open
------------

- The release runs with ``--record`` and then ``--release`` on a clean clone.
- Sign-off timing at SS and FF of the two trial layouts, and a gate-level read of ID on their netlists.
  The figures above are the flow's.
- The hand-off SDC still sources the sign-off command's constraint helper. A standalone SDC and a check of
  its port slacks against sign-off are still to be written.
- The level figures do not count spare cells apart, and no layout picture shows them yet.

Clamps kept at their pins, and make signoff from a clean clone
==============================================================

The clamp check on the routed top of record 11 failed. Repair had put 279 always-on buffers between lane
outputs and their clamp gates and had remapped three clamp gates into other logic, so those lane outputs
reached VDD cells that see a floating input while VDD_LZ is off. Holding the clamp gates themselves left
their outputs unbuffered, and the gates, drawn towards the top's ports, then sat up to 300 um from their
lane pins (setup -1,144 ps after the tree). The kept change (commit 5a15edf) holds only the 558 nets from
the lane outputs into their gates, and moves each gate level with its lane pin after global placement, so
the held nets stay a few microns long and the gates' outputs are buffered as before.

``make signoff`` then ran on a clean clone of 5a15edf with seven jobs, beside other runs on the machine,
and every step passed::

  ok      lane-layout (146 s)
  ok      top-layout (95 s)
  ok      lane-signoff (1515 s)
  ok      top-signoff (5908 s)
  ok      flat-timing (71 s)
  ok      clamp-check (25 s)
  ok      level-figures (13 s)
  ok      ir-maps (7 s)
  ok      gate-runs (26 s)
  ok      gate-faults (20 s)
  10 passed, 0 failed

The lane gave the figures of record 09 again. The top's verdicts::

  PASS  crossings    8 of 8 items passed, 210 s
  PASS  lvs          7 of 7 items passed, 1139 s
  PASS  ir           3 of 3 items passed, 2299 s
  PASS  drc          3 of 3 items passed, 5900 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS grebe_lzw: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS lzw_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's rows of runs/signoff.csv were written by a second whole run of the same layout with --record,
in the same clone and alongside, which also gave SIGNOFF PASS (commit 616d653). The record check of the
make signoff run compared against those rows. The lock check had no copy of the locked limits to compare
outside the project's own folder and is run by CI.

=================================  ==================  ==================  ==================
Figure, top                        Record 11           This run            Limit
=================================  ==================  ==================  ==================
Setup slack, SS (every mode)       +95.0 ps            +88.7 ps            0
Hold slack, FF (every mode)        +14.8 ps            +13.1 ps            0
Port register skew, clk, SS        27.2 ps             29.3 ps             55.6 ps
Clock slew at registers (TT)       23.8 ps             23.7 ps             60 ps
Static drop VDD                    1.37%               1.31% (9.18 mV)     2.1%
Static drop VDD_LZ                 2.02%               2.02% (14.2 mV)     2.1%
Static drop VSS                    1.93%               1.93% (13.5 mV)     2.1%
Power at the workload              164.6 mW            164.7 mW            none
Router violations, DRC             0, 0                0, 0                0
Mutants caught                     29 of 30, 20 of 20  29 of 30, 20 of 20  26 of 30, 14 of 20
=================================  ==================  ==================  ==================

The worst setup path runs from m_axis_tready into the collector's output register, and the worst hold path
from the distributor's trunk into a skid register's scan input.

The project's own checks on this run:

=================  ==========================================================================================
Check              Result
=================  ==========================================================================================
Flat timing        every top mode passes at SS and FF on both runs' parasitics; setup +88.7 ps at SS, hold
                   +13.2 ps at FF
Clamps             558 lane outputs enter their own clamp gates directly; every lane power pin on VDD_LZ
Level figures      SLVT 0.52% lane, 4.64% top, 0.87% over all 240,705 cells; lane utilization 54.0%;
                   channels 6.48 um
Gate-level runs    reset known, lanes off, BIST on six lane netlists and the scan flush of all 26 chains
                   pass, and each fails on its bad input
=================  ==========================================================================================

The lanes are timed in the top's sign-off by their Liberty views, and in the flat timing by their own
netlists and parasitics. The paths through the SRAMs, the SRAM power and therefore the drop rest on the
typical-only SRAM view and are estimates. The drc deck ran on 560 windows and left 257,650 markers in
rules that stock blocks break too, which it does not judge. The drop maps below come from this run.

.. image:: 12_top_ir_VDD.png
   :alt: static drop of VDD over the top's strips and north band

.. image:: 12_top_ir_VDD_LZ.png
   :alt: static drop of VDD_LZ at the six lane supply pins

.. image:: 12_top_ir_VSS.png
   :alt: static drop of VSS over the top

Top regions and scan chain order
================================

On the six-lane top, the placer put some of the distributor's skid registers in the east strip and strung
the top's clk chain from strip to strip, so that several nets crossed the lane column, over which no buffer
can stand. Repair then left 49 to 67 drivers over the slew limit, among them the distributor's reset flop
(946 ps of slew on a 58 fF net) and scan inputs at 1.2 ns. Two changes followed. The top's chains now run
down and up each strip and across the north band, with every flop counted on the side that legalization
moves it to. And the clamps of each lane are fenced into 6 um bands beside the column, next to the lane
pins. Fencing whole strips for the distributor, collector and ring was tried and dropped: the placer keeps
a region's rows for its members alone, so the top's other cells were left only the die margins.

All four runs use the top RTL and lane views of one commit, so only the flow differs.

=========================================  ===========  ===========  ==============
Six lanes, placement, SS                   WNS          TNS          drivers over
                                                                     slew (report)
=========================================  ===========  ===========  ==============
No regions, chains in strips west to east  -720.1 ps    -124.7 ns    80
Chains around the column                   -711.5 ps    -106.3 ns
Whole strips fenced, chains around         -848.1 ps    -216.9 ns
Clamp bands, chains around (kept)          -467.1 ps    -97.9 ns     67
=========================================  ===========  ===========  ==============

The longest hop of the clk chain fell from 662 to 409 um and that of the ring chain from 336 to 125 um; no
hop crosses the lanes any more. The remaining worst paths start at the single reset flop, as in record
03::

  -467.10 core_rst_n$_DFF_P_ u_distributor.lane_in_data[323]$_SDFFE_PP0P_

Hold is estimated at FF without repair (+1.5 ps) and SLVT is 3.4% of the cells. The figures rest on the
lane's abstract from placement, with ideal clocks. Picture: 05_top_clamp_bands_place.png.

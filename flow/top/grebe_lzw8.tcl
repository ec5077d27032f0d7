# The eight-lane derivative: the settings of grebe_lzw, with these over them. The outline, the column, the
# strips, the grid and the bump columns follow from the lane count and the lane's size in the scripts.
set design grebe_lzw8

# Scan: the top's 5,636 clk flip-flops (1,843 in the west strip and 3,793 in the east, where the collector
# stands) make five chains of the top's own, each below a lane chain's 1,647: the west strip cut at its
# median height into two parts, and the east strip into three of equal count. A chain's ports stand on its
# strip's edge at the end of its part of the column ("auto"), within chain_port_span of it; the chains on an
# edge split the column's height evenly in the order listed. The middle of both edges holds the streams.
set own_chains {
  west_south  clk      left  south auto auto
  west_north  clk      left  north auto auto
  east_south  clk      right south auto auto
  east_middle clk      right south auto auto
  east_north  clk      right north auto auto
  ring        ring_clk top   -     -    -
}
set chain_port_span 60.0

# The lanes' chains have their ports beside their lanes, scan_in on the west edge and scan_out on the east,
# within the lane's height: from the two southern lanes the north edge lies 900 um away, and their scan
# outputs, timed in the functional modes too, missed the clock by 40 ps on global routes.
set lane_chain_ports beside

# Trunks: the stream pins stand 460 to 520 um from the farthest lanes. Global placement puts each stage where
# its pins and its loads pull it, which meets the clock with both trunks' two stages. Moving the lane port
# stages level with their lanes' pins (lane_port_stages 1) took the route stage's setup slack from +107.9
# to +43.0 ps, and the repair inserted 2,222 hold buffers against 1,603, since the stages' valid and credit
# logic stays at the arbiter.
set lane_port_stages 0

# Clock. With grebe_lzw's skew bound of 30 ps the lanes' registers came 16 to 43 ps after the top registers'
# mean at SS and -4 to +24 ps at FF (extracted, finish stage), and the routed top held 1,603 hold buffers,
# most on the paths from the earliest lane into the collector. A bound of 15 ps keeps them 24 to 38 ps late at
# SS and 3 to 16 ps late at FF, none early, with 1,534. Asking each lane's pin 25 ps earlier
# (lane_clock_lead) put them within -1 to +9 ps at SS and -10 to -3 ps at FF, which took 2,769 hold buffers:
# as in grebe_lzw, a lane early at FF costs hold delay on its outputs into the collector.
set clock_max_skew 15

# Routed hold floor and setup floor (see grebe_lzw's): the flow's extraction read the stream inputs into the
# distributor's skid registers up to 9.4 ps slower than sign-off does at FF on the first layout of release
# 1.4, where scan_in[3] into the first lane came out at -0.7 ps by sign-off; the level keeps 70 ps of setup.
set routed_hold_margin 15
set routed_setup_margin 75
# the route stage's setup margin: the 70 ps that this level keeps at sign-off, and 5 more
set route_setup_margin 75


# Grid. The M8 mesh carries VDD_LZ, VSS and VDD in turn, each net once a pitch, and the lanes stand 123.12 um
# apart. At grebe_lzw's pitch of 25 um each lane met the mesh at another phase: the top lane's M7 straps
# crossed four VDD_LZ straps against five for the others, and its static drop read 2.13% against 2.1%. An
# offset that gave every lane five VDD_LZ straps left four lanes with four VSS straps (VSS 2.29%). At a fifth
# of the lane pitch every lane meets the mesh as the southern lane does, with five straps of each net.
set strap_m8 {-width 1.600 -spacing 6.000 -pitch 24.624}

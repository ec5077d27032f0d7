set design grebe_lzw
set results $::env(RESULTS_DIR)

# routing: the top routes up to M7 and keeps M8 and M9 for the power mesh
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_layers M4-M7

# outline: the lane column with strips west and east and a band north for the ring, all on the bump grid
set lane_master lzw_lane
set bump_pitch 50.0
set west_strip 50.0
set east_strip 50.0
set north_band 50.0
set lane_channel 6.480
set core_margin 2.160
set lane_grid 2.160

# Keep-outs: the lanes' west and east edges keep a halo clear for their pins. Lane origins sit on a 2.16 um
# grid, which holds whole rows and the M4 pin tracks of the lane and the top alike.
set lane_halo 1.080

# Each channel keeps 16 rows for repeaters of the nets that cross the column, 1.08 um clear of the lanes'
# edge rails, which are on VDD_LZ. Global placement puts no logic there.
set repeater_gap 1.080

# Regions: the clamps of each lane stay in a band next to its pins, west and east of the column. The other
# units follow their own pins, since the placer keeps a region's rows for its members alone.
set clamp_band 6.0
set regions {
  west {g_lane*.u_west_clamp.*}
  east {g_lane*.u_east_clamp.*}
  skid {
    u_distributor.head_lane* u_distributor.head_bad* u_distributor.head_last* u_distributor.head_valid*
    u_distributor.spare_valid* u_distributor.spare_lane* u_distributor.spare_bad* u_distributor.spare_last*
    u_distributor.ready* u_distributor.s_axis_tready* u_distributor.credit* u_distributor.discard*
    u_distributor.head_run* u_distributor.g_lane*.open* u_distributor.g_lane*.guard*
    u_distributor.g_lane*.run_late* u_distributor.g_lane*.busy* u_distributor.bist_*
    u_distributor.trunk_valid* u_distributor.startup_count* u_distributor.core_rst_n*
    u_distributor.head_rst_n* u_distributor.spare_rst_n* u_distributor.state_rst_n*
    u_distributor.drop* u_distributor.beats_held*
  }
}

# The skid buffer's control registers answer the stream pins within the 450 ps port budget, so they are
# fenced in a box beside the west pins. Left free, the placer pulls them to the east strip with their
# east-side readers, and every s_axis path then crosses the lane column.
set skid_box {28.0 -30.0 60.0}

# pins: both streams within port_band of the middle of their edges, the ring and test controls north
set port_band 40.0
set west_pins {clk rst_n s_axis_*}
set east_pins {m_axis_*}
set north_pins {ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_mode}

# Scan: the lanes' chains come first, with their ports north, and the top's own chains take the last four
# ports. A single clk chain over the whole top (4,430 flip-flops in release 1.1) set the tester's shift count
# at 2.7 times a lane chain's. Three clk chains, one a region, each stay below a lane chain's 1,647: the west
# strip, and the east strip cut at the median height into a south and a north part of equal count. Each runs
# from its ports along the outer half of its strip, away from them, and back along the inner half, so its
# ports stand together on the strip's own edge, at the end where it starts and clear of the stream band.
# The ring_clk chain, the last, runs alone around the column as before, entering the north edge above the
# west strip and leaving it above the east strip.
# Each chain: name, clock, edge, end of its region where the ports stand, and the port span along the edge
# in um from the die's middle height (a dash where the ring chain keeps its own rule).
set own_chains {
  west  clk      left  north  234  294
  south clk      right south -100  -45
  north clk      right north  100  160
  ring  ring_clk top   -      -    -
}

# power: VDD for the top's own cells, VDD_LZ for the lanes; the M9 straps of each net sit under its bumps
set power_net VDD
set lane_power_net VDD_LZ
set ground_net VSS
set supply_top_layer M9
set strap_m5 {-width 0.120 -spacing 0.600 -pitch 10.800 -offset 2.700}
set strap_m6 {-width 0.288 -spacing 0.960 -pitch 10.800 -offset 2.700}
set strap_m7 {-width 0.544 -spacing 2.000 -pitch 10.800}
set strap_m8 {-width 1.600 -spacing 6.000 -pitch 25.000}
set strap_m9 {-width 3.200 -spacing 4.800 -pitch 50.000}
set bump_strap_offset -5.600

# placement
set place_density 0.55

# scan: no chain ends on a synchronizer's first stage
set synchronizer_first_stage *_sync.meta*

# clock trees: BUFx12 roots and a skew bound, as in the lane
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30

# Repair margins in ps, after the tree and on global routes. The route stage's setup margin is the 100 ps of
# setup slack that the level keeps at sign-off, and 5 more: with 10 ps, and hold repair aimed at its margin,
# grebe_lzw came out at +70 ps on m_axis_tready into the collector's output registers. Each hold margin
# covers the estimate's error at its stage: the route stage's is 5 ps, the hold that sign-off asks at the
# fast corner, less the most
# optimistic error of global routes against the extracted parasitics on the same endpoints (-7.9 ps on
# release 1.3's layout); the tree stage's adds the 5th-percentile error of placement parasitics against
# global routes (-3.7 ps), so that the route stage has few ends left to mend.
set cts_setup_margin 20
set route_setup_margin 105
set route_hold_margin 13
set cts_hold_margin 17
# On the extracted wires, the release change set closes hold to 5 ps less the most optimistic error of the
# flow's extraction against sign-off's at the fast corner (-5.4 ps on the first layout of release 1.4, where
# the global routes had left scan_in[24] at -0.1 ps by sign-off at SS), and keeps setup at the 100 ps that the
# level keeps at sign-off, and 5 more.
set routed_hold_margin 11
set routed_setup_margin 105

# repair: slew margin in percent, and the longest wire between repeaters, which splits each net across the
# lane column (about 240 um) in the channel
set slew_margin 20
set max_wire_length 150

# global route: the platform's capacity cut on every routing layer
set route_adjustment 0.25

# checks
set macro_orientations {R0}

# the version field's tie cells, one a bit, kept together for a change in metal
set revision_ties {u_ring.u_revision.g_bit*.u_tie}

# Another top level of the same design (TOP_LEVEL) takes its own settings over these.
if {[info exists ::env(TOP_LEVEL)] && $::env(TOP_LEVEL) ne $design} {
  source [file join [file dirname [info script]] $::env(TOP_LEVEL).tcl]
}

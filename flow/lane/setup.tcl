set design lzw_lane
set results $::env(RESULTS_DIR)

# outline: core of 4200 sites by 424 rows inside a margin of 18 sites and 4 rows
set die_area {0 0 228.744 116.640}
set core_area {0.972 1.080 227.772 115.560}

# routing: M1 carries the cells' pins, and the top level owns M7 and above
set min_layer M2
set max_layer M6
set pin_layer M4
set clock_layers M4-M6

# SRAM rows: each column holds the four banks of one table, as two facing pairs north and south. The T2
# banks, whose hit decides the step first, take the middle column.
set sram_master fakeram_256x64
set sram_columns {*.u_t1a.u_ram *.u_t2.u_ram *.u_t1b.u_ram}
set sram_width 16.720
set sram_height 42.000
set sram_channel 16.200
set sram_column_gap 2.160
set sram_halo 1.080
set sram_pin_pitch 0.048

# pins: both streams enter and leave through the band between the SRAM rows
set west_pins {clk rst_n in_valid in_data* in_keep* in_last in_ready bist_start scan_en scan_in*}
set east_pins {out_valid out_data* out_keep* out_last out_ready bist_done bist_fail* sts_busy scan_out*}

# power: the lane supply is switched off between jobs; the top reaches it through the M6 straps
set power_net VDD_LZ
set ground_net VSS
set supply_top_layer M6

# power grid: rails on M1 and M2, upright straps on M5 and level straps on M6, which are the lane's pins
set strap_m5 {-width 0.120 -spacing 0.600 -pitch 2.700 -offset 0.675}
set strap_m6 {-width 0.288 -spacing 0.960 -pitch 10.800 -offset 2.700}

# placement
set place_density 0.60

# scan: four chains, stitched in strips of this width
set scan_chains 4
set scan_strip 12.0

# checks
set macro_orientations {R0 MY}

# Hold repair margins in ps. The route stage's is 5 ps, the hold that sign-off asks at the fast corner, less
# the most optimistic error of global routes against the extracted parasitics on the same endpoints (-9.5 ps
# on release 1.3's layout, on a shift path); the tree stage's adds the 5th-percentile error of placement
# parasitics against global routes (-1.6 ps), so that the route stage has few ends left to mend.
set route_hold_margin 15
set cts_hold_margin 17

# Setup repair margins in ps, after the tree and on global routes: the 60 ps of setup slack that the lane keeps
# at sign-off, and 5 ps more. With 20 and 10 ps, and hold repair aimed at its margin, the lane's worst paths
# (in_keep[1] into the aligner's beat counters, through the port's hold buffer) came out at +46.9 ps; the
# global routes read those paths 11 to 15 ps slower than sign-off does, so no more is added for them.
set cts_setup_margin 20
set route_setup_margin 65

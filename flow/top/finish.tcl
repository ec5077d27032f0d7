source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set ::clock_tree_built 1
set start_db $results/6_route.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]
set_propagated_clock [all_clocks]
file mkdir $results/reports

# Fill every row, so that every n-well reaches a tap: with runs of fill left out between the cells, 1,095
# wells were cut off. The strips and the north band are mostly empty rows, which fillers of one and two sites
# filled with 3.4 million cells, so decap cells of up to 22 sites go first. Each threshold flavour is given so
# that the implants continue, and the one-site filler is on the list of cells that repair must not use, but
# the gaps need it.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# final checks
check_placement
check_antennas -report_file $results/reports/7_final_antennas.rpt
foreach net [list $power_net $lane_power_net $ground_net] { check_power_grid -net $net }

# The extraction drops the router's patches from the database, so the layout is written before it.
write_db $results/7_finish.odb
write_def $results/7_finish.def
write_verilog $results/7_finish.v
write_sdc $results/7_finish.sdc

# parasitics and timing of the final layout, at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_finish.spef
foreach corner $corners { read_spef -corner $corner $results/7_finish.spef }
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/7_final_drv.rpt
report_clock_skew > $results/reports/7_final_clock.rpt
report_clock_skew -hold >> $results/reports/7_final_clock.rpt
write_figures $results/7_finish.figures finish

# each lane's clock pin against the top registers' mean arrival at both corners, on the extracted wires
source [file join $flow_dir common sram_clock.tcl]
source [file join $flow_dir top lane_clock.tcl]
set report [open $results/reports/7_final_lane_clock.rpt w]
puts $report [report_lane_clock $lane_master clk]
close $report

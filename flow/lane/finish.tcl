source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]
set ::clock_tree_built 1
set start_db $results/6_route.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]
set_propagated_clock [all_clocks]
file mkdir $results/reports

# Fill every row, with fillers of each threshold flavour so that the implants continue. The one-site filler
# is on the list of cells that repair must not use, but the gaps need it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# final checks
check_placement
check_antennas -report_file $results/reports/7_final_antennas.rpt
check_power_grid -net $power_net
check_power_grid -net $ground_net

# The extraction drops the router's patches from the database, so the layout is written before it.
write_db $results/7_finish.odb
write_def $results/7_finish.def
write_verilog $results/7_finish.v
write_sdc $results/7_finish.sdc

# parasitics and timing of the final layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_finish.spef
read_spef $results/7_finish.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/7_final_drv.rpt
report_clock_skew > $results/reports/7_final_clock.rpt
report_clock_skew -hold >> $results/reports/7_final_clock.rpt
write_figures $results/7_finish.figures finish

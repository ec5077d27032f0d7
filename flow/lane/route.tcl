source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]
set ::clock_tree_built 1
set start_db $results/5_cts.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
file mkdir $results/reports

# global route on M2 to M6, with the platform's capacity cut
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $results/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register whose clock arrival is nearest the tree's mean, picked when the
# constraints are read; the tree stage read them on placement parasitics. Read again here, they count from
# the register nearest the mean on global routes, as sign-off counts on the extracted wires.
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
write_figures $results/6_global_route.figures global_route

# repair on global routes, at both corners
# The lane keeps its share of SLVT cells, which leak most, to what the tree stage left (0.4% on release 1.4's
# layout): with them, the repair towards the route stage's setup margin took the share from 0.4 to 0.8%.
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/6_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/6_global_route_hold.rpt
write_figures $results/6_global_route_repaired.figures global_route

# Detailed routing takes most of the run, so it starts only from a global route that meets timing within a
# small miss, which the routed repair can still close.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {$worst_setup < -15 || $worst_hold < 0} {
  error "global route misses timing (setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps): no detailed routing"
}

# The kit's technology LEF has no antenna rules and the kit has no diode cell, so the router's own antenna
# cure and check_antennas stand for antenna repair.
detailed_route -output_drc $results/reports/6_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_antennas -report_file $results/reports/6_route_antennas.rpt

write_db $results/6_route.odb
write_def $results/6_route.def

# timing on extracted wires, for the record
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/6_route_drv.rpt
write_figures $results/6_route.figures route

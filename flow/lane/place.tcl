source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]
set start_db $results/3_pdn.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# scan chains, stitched by location from the west pins to the east pins
source [file join $flow_dir common scan_stitch.tcl]
set chain 0
foreach flops [split_by_height [scan_flops] $scan_chains] {
  puts "scan chain $chain: [stitch_chain $flops scan_in\[$chain\] scan_out\[$chain\] [list snake_key $scan_strip]] flops"
  incr chain
}

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v

# reports at the slow corner for setup and the fast corner for hold, with ideal clocks
file mkdir $results/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/4_place_drv.rpt
write_figures $results/4_place.figures place

# congestion after a first global route, for the record only
global_route -allow_congestion -verbose -congestion_report_file $results/reports/4_place_congestion.rpt

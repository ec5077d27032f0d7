source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set start_db $results/3_pdn.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# scan chains: the last two scan ports carry the top's own chains, one on clk and one on ring_clk
source [file join $flow_dir common scan_stitch.tcl]
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_chain [expr {$ring_chain - 1}]
foreach clock {clk ring_clk} chain [list $clk_chain $ring_chain] {
  set count [stitch_chain [scan_flops $clock] scan_in\[$chain\] scan_out\[$chain\] $scan_strip $synchronizer_first_stage]
  puts "scan chain $chain on $clock: $count flops"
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

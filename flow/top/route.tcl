source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set ::clock_tree_built 1
set start_db $results/5_cts.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# With scan_en free, its paths into the ring_clk registers fall under the 1.1 ns bound between the clocks,
# counted from the clk tree's mean arrival. They exist only in the shift mode, which gives them 10 ns.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
file mkdir $results/reports

# Nets across the lane column run some 250 um through a channel, where no buffer can stand. Packed at the
# minimum spacing, coupling was 80% of their load and the slew at the far end broke the 320 ps limit, and on M2
# resistance broke it too. Inside the column every other M6 track and every third M4 track of each channel
# are blocked, so that a crossing wire has no neighbour at the minimum spacing on M6 and at most one on M4, and
# M2 is blocked there altogether. A rule of wider spacing did not serve, since the router tapers it to the
# default over the whole length of a straight two-pin net.
set block [ord::get_db_block]
set column_x0 1e9
set column_x1 0
set lane_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  set column_x0 [expr {min($column_x0, [$box xMin])}]
  set column_x1 [expr {max($column_x1, [$box xMax])}]
  lappend lane_rows [list [$box yMin] [$box yMax]]
}
set lane_rows [lsort -integer -index 0 $lane_rows]
set channels {}
foreach below [lrange $lane_rows 0 end-1] above [lrange $lane_rows 1 end] {
  lappend channels [list [lindex $below 1] [lindex $above 0]]
}
set blocked 0
foreach {layer every} {M2 1 M4 3 M6 2} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set tracks [[$block findTrackGrid $tech_layer] getGridY]
  foreach channel $channels {
    lassign $channel y0 y1
    if {$every == 1} {
      odb::dbObstruction_create $block $tech_layer $column_x0 $y0 $column_x1 $y1
      incr blocked
      continue
    }
    foreach y $tracks index [lsearch -all $tracks *] {
      if {$y - $half < $y0 || $y + $half > $y1 || $index % $every} continue
      odb::dbObstruction_create $block $tech_layer $column_x0 [expr {$y - $half}] $column_x1 [expr {$y + $half}]
      incr blocked
    }
  }
}
puts "routing blockages in the channels: $blocked"

# global route on M2 to M7, with the platform's capacity cut
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $results/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures $results/6_global_route.figures global_route

# repair on global routes, at both corners
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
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

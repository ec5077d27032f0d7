source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set start_db $results/4_place.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]
source [file join $flow_dir common sram_clock.tcl]
source [file join $flow_dir top lane_clock.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# The platform's clock wire values have 2.7 times the resistance of M5, on which the trees mostly run.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trees for clk and ring_clk. Each lane's clk pin is a sink that carries the lane's own insertion delay,
# which the tree builder takes from the clock tree path arcs of the lane's slow timing view, so the top's
# registers are balanced against the lanes' registers and not against their clock pins.
if {[info exists lane_clock_lead]} {
  # each lane's clock pin asked lane_clock_lead ps before the balance with the top's registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set_clock_latency -clock clk [expr {-$lane_clock_lead}] [get_pins [$inst getName]/clk]
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -latency_as_skew
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# From here on the ports count from the mean clock arrival at the top's registers.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Shift paths into SE get hold repair too: scan_en is left free here, and the scan mode times shift alone.
unset_case_analysis [get_ports scan_en]

# With scan_en free, its paths into the ring_clk registers fall under the 1.1 ns bound between the clocks,
# counted from the clk tree's mean arrival. They exist only in the shift mode, which gives them 10 ns.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]

buffer_ports
estimate_parasitics -placement

# Repair at both corners. The nets of scan_mode, which is held in every mode, are repaired too, because the
# limits hold on every net whatever its value.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin {*}$hold_repair_options
detailed_placement
check_placement
estimate_parasitics -placement

write_db $results/5_cts.odb
write_def $results/5_cts.def

# reports
file mkdir $results/reports
report_clock_latency > $results/reports/5_cts_clock.rpt
report_clock_skew >> $results/reports/5_cts_clock.rpt
report_clock_skew -hold >> $results/reports/5_cts_clock.rpt
set report [open $results/reports/5_cts_lane_clock.rpt w]
puts $report [report_lane_clock $lane_master clk]
close $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/5_cts_drv.rpt
write_figures $results/5_cts.figures cts

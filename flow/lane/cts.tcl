source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]
set start_db $results/4_place.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# The platform's clock wire values have 2.7 times the resistance of M5, on which the tree mostly runs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked far ahead of the flip-flops.
# Their clock pins are taken off the net here and joined to the register tree once it stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains regrouped by clock leaf, so that a shift path between flops of one leaf needs no hold delay.
source [file join $flow_dir common scan_stitch.tcl]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [regroup_chain_by_leaf scan_in\[$chain\] scan_out\[$chain\]] leaves before after
  puts "scan chain $chain: $leaves clock leaves, shift paths between leaves $before before and $after after"
}
estimate_parasitics -placement

# From here on the ports count from the mean clock arrival at the flip-flops.
set ::clock_tree_built 1
source [file join $flow_dir common sram_clock.tcl]

# SRAM clock lead: each SRAM takes the tree net near its clock pin that arrives closest to the lead ahead of
# the flip-flops' mean at the fast corner, where the SRAM's 50 ps hold binds. The lead costs cycle B at the
# slow corner, which has the margin for it.
set sram_lead 40.0
set sram_reach 40.0
set tree [ungated_tree clk $clock_buffers]
set sram_buffers {}
foreach pin $sram_clock_pins {
  lappend sram_buffers [own_clock_buffer $pin BUFx6f_ASAP7_75t_L sram_clock_[llength $sram_buffers]]
}
set mean_fast [mean_clock_arrival clk fast]
foreach pin $sram_clock_pins buffer $sram_buffers {
  join_tree_net $buffer $pin [expr {$mean_fast - $sram_lead}] $sram_reach $tree
}
global_connect
estimate_parasitics -placement
puts [report_sram_lead $sram_clock_pins clk]

# Clock buffers keep 20 sites clear on each side, because side by side on one rail they set the lane's
# worst static drop.
set_placement_padding -instances [get_cells {clkbuf_* sram_clock_*_buffer}] -left 20 -right 20

# constraints again, so that the port delays take the tree's mean arrival
read_sdc $sdc
set_propagated_clock [all_clocks]

# Shift paths into SE get hold repair too: scan_en is left free here, and the scan mode times shift alone.
unset_case_analysis [get_ports scan_en]

# port buffers, scan_en among them now that it is free
buffer_ports
estimate_parasitics -placement

# repair at both corners
repair_design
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
set report [open $results/reports/5_cts_sram_lead.rpt w]
puts $report [report_sram_lead $sram_clock_pins clk]
close $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/5_cts_drv.rpt
write_figures $results/5_cts.figures cts

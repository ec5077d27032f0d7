source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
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

# The strips and the north band are mostly empty rows, which filled whole took 3.4 million fillers. Every run
# of fillers longer than twice the kept length keeps that length beside the cells at each end, and its middle
# is taken out again: the gap left is far wider than any implant or well spacing.
set block [ord::get_db_block]
set keep [ord::microns_to_dbu $fill_keep]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set removed 0
dict for {y fillers} $rows {
  set run {}
  foreach filler [concat [lsort -integer -index 0 $fillers] {{-1 -1 {}}}] {
    lassign $filler x0 x1 inst
    if {[llength $run] && $x0 != [lindex $run end 1]} {
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start > 2 * $keep} {
        foreach item $run {
          lassign $item item_x0 item_x1 item_inst
          if {$item_x0 >= $start + $keep && $item_x1 <= $end - $keep} {
            odb::dbInst_destroy $item_inst
            incr removed
          }
        }
      }
      set run {}
    }
    if {$inst ne {}} { lappend run $filler }
  }
}
puts "fill: $removed fillers taken out of long runs"
global_connect

# final checks
check_placement
check_antennas -report_file $results/reports/7_final_antennas.rpt
foreach net [list $power_net $lane_power_net $ground_net] { check_power_grid -net $net }

# The extraction drops the router's patches from the database, so the layout is written before it.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# parasitics and timing of the final layout, at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners { read_spef -corner $corner $results/final.spef }
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/7_final_drv.rpt
report_clock_skew > $results/reports/7_final_clock.rpt
report_clock_skew -hold >> $results/reports/7_final_clock.rpt
write_figures $results/final.figures final

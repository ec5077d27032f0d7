set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set clocks $::env(FLAT_CLOCKS)
set report $::env(FLAT_REPORT)
set design $::env(FLAT_DESIGN)
set expected_lanes $::env(FLAT_LANES)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

foreach path [list $sdc $top_netlist $lane_netlist $lane_spef] {
  if {![file readable $path]} { error "missing input $path" }
}
if {$top_spef ne "none" && ![file readable $top_spef]} { error "missing input $top_spef" }
if {$clocks ni {propagated ideal}} { error "FLAT_CLOCKS is $clocks, not propagated or ideal" }

# one corner a session
set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs { read_liberty $lib }

# Both netlists are linked from Liberty alone, with no view of the lane read, so that every lane instance
# takes the lane's own netlist. Fillers and taps have no timing and stay empty boxes.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $design

# linked: every lane instance holds the lane netlist, and no other cell is an empty box
set lanes {}
set lane_cells {}
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} {
    lappend lanes [get_full_name $cell]
  } elseif {![string match FILLER* $master] && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
    dict lappend empty $master [get_full_name $cell]
  }
}
dict for {master names} $empty {
  puts "fault: [llength $names] instances of $master are not linked, [lindex $names 0] among them"
}
foreach lane $lanes {
  if {![string match {g_lane\[*\].u_lane} $lane]} { puts "fault: hierarchical instance $lane is no lane" }
  lappend lane_cells [llength [get_cells $lane/*]]
}
if {[llength $lanes] != $expected_lanes} {
  puts "fault: [llength $lanes] lane instances hold the lane netlist, $design has $expected_lanes"
}
if {[dict size $empty] || [llength $lanes] != $expected_lanes || [llength [lsort -unique $lane_cells]] != 1} {
  error "the netlists do not link: [llength $lanes] lane instances with [lsort -unique $lane_cells] cells"
}

# parasitics: the lane's file once for each copy, then the top's
foreach lane $lanes { read_spef -path $lane $lane_spef }
if {$top_spef ne "none"} { read_spef $top_spef }

# Every driver of a net with loads has parasitics, inside the lanes and, where its file is given, at the top.
# A cut file that ends between two nets reads without an error, so this is what finds it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_lane 0
set unannotated_top 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  if {[string match {g_lane\[*\].u_lane/*} [get_full_name $driver]]} {
    incr unannotated_lane
  } else {
    incr unannotated_top
  }
}
if {$unannotated_lane} { error "$unannotated_lane lane drivers with loads have no parasitics in $lane_spef" }
if {$top_spef ne "none" && $unannotated_top} {
  error "$unannotated_top top drivers with loads have no parasitics in $top_spef"
}

# Port budgets count from the mean clock arrival at the top's own registers, as the top's sign-off measures
# them with the lanes as blocks, so the lanes' registers are kept from the constraints while they are read.
# That arrival needs the extracted wires, so the constraints come after the parasitics.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
rename all_registers all_registers_with_lanes
proc all_registers {args} {
  lmap pin [all_registers_with_lanes {*}$args] {
    if {[string match {g_lane\[*\].u_lane/*} [get_full_name $pin]]} continue
    set pin
  }
}
read_sdc $sdc
rename all_registers {}
rename all_registers_with_lanes all_registers
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The lane's constraints give the typical-only SRAM view 10% at every corner, and the lanes' SRAMs are timed
# here too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# every mode times every endpoint, the lanes inside included
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
# A register whose clock pin a tie cell drives cannot capture and has no timing: these are the spare flops,
# whose inputs are all tied until a change uses them. They are counted apart; any other untimed endpoint fails.
proc tied_clock {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1 || ![string match */CLK $name]} { return 0 }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] != 1} { return 0 }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return 0 }
  return [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]
}
set untimed {}
set tied {}
foreach line [split $unconstrained \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning* $line] || [string match {\[*} $line]} continue
  if {[tied_clock $line]} {
    lappend tied $line
  } else {
    lappend untimed $line
  }
}

# figures, read back from the reports
proc figure {command pattern} {
  with_output_to_variable text { {*}$command -digits 2 }
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "cannot read a figure from '[string trim $text]' of $command"
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max} {worst slack max (\S+)}]
set setup_tns [figure {report_tns -max} {tns max (\S+)}]
set hold_wns [figure {report_worst_slack -min} {worst slack min (\S+)}]
set hold_tns [figure {report_tns -min} {tns min (\S+)}]

set faults {}
if {$setup_wns < 0} { lappend faults "setup $setup_wns ps" }
if {$hold_wns < 0} { lappend faults "hold $hold_wns ps" }
if {[llength $untimed]} { lappend faults "[llength $untimed] unconstrained endpoints" }
set result [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]

# report
file mkdir [file dirname $report]
set out [open $report w]
puts $out "design $design"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "top_netlist $top_netlist"
puts $out "top_parasitics $top_spef"
puts $out "lane_netlist $lane_netlist"
puts $out "lane_parasitics $lane_spef"
puts $out "lanes [llength $lanes]"
puts $out "lane_cells [lindex $lane_cells 0]"
puts $out "clocks $clocks"
puts $out "unannotated_top_drivers $unannotated_top"
puts $out "unconstrained_endpoints [llength $untimed]"
puts $out "tied_clock_registers [llength $tied]"
puts $out "setup_wns_ps $setup_wns"
puts $out "setup_tns_ps $setup_tns"
puts $out "hold_wns_ps $hold_wns"
puts $out "hold_tns_ps $hold_tns"
puts $out "result $result"
foreach endpoint [lrange $untimed 0 19] { puts $out "unconstrained $endpoint" }
close $out
report_checks -path_delay max -group_path_count 10 -format end -sort_by_slack >> $report
report_checks -path_delay min -group_path_count 10 -format end -sort_by_slack >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} >> $report

puts "flat timing $mode $corner: setup $setup_wns ps, hold $hold_wns ps, [llength $tied] registers with a tied clock, $result"
if {[llength $faults]} { error "flat timing $mode at $corner: [join $faults {, }]" }

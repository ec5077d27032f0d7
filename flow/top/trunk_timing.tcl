# Placed timing of the distributor's and collector's trunks, stage by stage, with the reach that the pin and
# lane-pin coordinates give: setup on the slow corner and hold on the fast one, ideal clocks and wires
# estimated from placement, as at the place stage.
source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set start_db $results/4_place.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

# registers of a stage, by instance name
proc stage_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match {SDF*} [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
        lappend cells $cell
      }
    }
  }
  if {![llength $cells]} { error "trunk timing: no register matches $patterns" }
  return $cells
}

proc slack {kind from to} {
  set args [list -path_delay $kind -group_path_count 1 -digits 1 -fields {}]
  if {$from ne ""} { lappend args -from $from }
  if {$to ne ""} { lappend args -to $to }
  with_output_to_variable text [list report_checks {*}$args]
  if {![regexp {Corner: (\S+)} $text -> corner] || ![regexp {(-?[0-9.]+)\s+slack} $text -> value]} {
    error "trunk timing: no path $kind from $from to $to"
  }
  list $value $corner
}

proc span {cells} {
  set ys [lmap cell $cells { lindex [[sta::sta_to_db_inst $cell] getLocation] 1 }]
  list [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]
}

# stages: name, launch registers, capture registers (a dash: the lanes' pins or the ports)
set lanes [get_cells -quiet g_lane*.u_lane]
set stages [list \
  distributor_broadcast [stage_cells {u_distributor.head_* u_distributor.spare_*}] [stage_cells u_distributor.trunk_*] \
  distributor_lane_port [stage_cells u_distributor.trunk_*] [stage_cells u_distributor.lane_in_*] \
  distributor_to_lane [stage_cells u_distributor.lane_in_*] $lanes \
  collector_lane_port $lanes [stage_cells u_collector.g_lane*.word_*] \
  collector_landing [stage_cells u_collector.g_lane*.word_*] \
    [stage_cells {u_collector.g_lane*.first_* u_collector.g_lane*.second_* u_collector.g_lane*.third_*}] \
  collector_output [stage_cells {u_collector.g_lane*.first_* u_collector.g_lane*.second_* u_collector.g_lane*.third_*}] \
    [stage_cells {u_collector.spare_* u_collector.m_axis_*}]]

# reach: the stream pins' middle to the farthest lane's pins, south and north
proc pin_y {names} {
  set ys {}
  foreach name $names {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $name [$bterm getName]]} {
        foreach bpin [$bterm getBPins] { lappend ys [[lindex [$bpin getBoxes] 0] yMin] }
      }
    }
  }
  expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}
}
# the lanes' stream pins: in_* on their west edges and out_* on their east edges
proc lane_pin_span {lanes pattern} {
  set ys {}
  foreach cell $lanes {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        lappend ys [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      }
    }
  }
  list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}
set report [open $results/reports/4_place_trunks.rpt w]
foreach {side pins lane_pins} {west s_axis_* in_* east m_axis_* out_*} {
  set y [pin_y $pins]
  lassign [lane_pin_span $lanes $lane_pins] south north
  puts $report [format "reach %s: pins at y %s um, lanes' %s pins from %s to %s um: %s um south, %s um north" \
    $side [um $y] $lane_pins [um $south] [um $north] [um [expr {$y - $south}]] [um [expr {$north - $y}]]]
}
puts $report [format "%-22s %12s %12s %10s %10s" stage "launch y" "capture y" "setup ps" "hold ps"]
foreach {name from to} $stages {
  lassign [slack max $from $to] setup setup_corner
  lassign [slack min $from $to] hold hold_corner
  puts $report [format "%-22s %12s %12s %10s %10s" $name [join [span $from] -] [join [span $to] -] \
    "$setup ($setup_corner)" "$hold ($hold_corner)"]
}
close $report
puts [read [set file [open $results/reports/4_place_trunks.rpt]]]
close $file

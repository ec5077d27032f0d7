source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir $::env(LEVEL) setup.tcl]
set start_db $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set faults {}

# every query in the constraints must match something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::faults "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
source [file join $flow_dir common load.tcl]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}

# every endpoint is timed; the check answers 1 when it finds nothing
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend faults "$sdc leaves endpoints or registers untimed"
}

# macros: placed inside the core, on the manufacturing grid, in an allowed orientation, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend faults "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni $macro_orientations} { lappend faults "macro $name is in orientation [$inst getOrient]" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supplies: every supply pin on a supply net, and each net's grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "supply $net: $message" }
}

# any fault ends the session with an error, so that make stops
foreach fault [lrange $faults 0 49] { puts "fault: $fault" }
if {[llength $faults]} { error "[llength $faults] faults in $start_db with $sdc" }
puts "check passed: $start_db with $sdc"

# A timing session of one corner with no constraint helper: the hand-off netlist, its parasitics, the Liberty
# views and the hand-off SDC, as a chip flow reads them. For each query (index, side, start, start kind, end,
# end kind) it writes the slack of the worst path from the start (through it, for a pin) to the end, or none.
# Driven by scripts/handoff_sdc.py check; markers in the log bound the SDC's reading for its warnings.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_sdc_check: $name is not set" }
  return $::env($name)
}
foreach lib [need HANDOFF_LIBS] { read_liberty $lib }
read_verilog [need HANDOFF_NETLIST]
link_design [need HANDOFF_DESIGN]
read_spef [need HANDOFF_SPEF]
puts "@@ sdc read begins"
read_sdc [need HANDOFF_SDC]
puts "@@ sdc read ends"

set queries [open [need HANDOFF_QUERIES]]
set answers [open [need HANDOFF_ANSWERS] w]
while {[gets $queries line] >= 0} {
  lassign [split $line \t] index side start start_kind end end_kind
  set from [expr {$start_kind eq "port" ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
  set to [expr {$end_kind eq "port" ? [get_ports $end] : [get_pins $end]}]
  set paths [find_timing_paths {*}$from -to $to -path_delay $side -group_path_count 1]
  if {[llength $paths]} {
    puts $answers "$index\t[sta::time_sta_ui [[lindex $paths 0] slack]]"
  } else {
    puts $answers "$index\tnone"
  }
}
close $answers
close $queries
puts "@@ done"

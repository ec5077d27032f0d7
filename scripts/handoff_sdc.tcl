# Writes one mode's constraints as the timer holds them, after the project's SDC has been read on the final
# netlist with the parasitics of every corner, so that each port delay names the register clock pin that the
# constraint helper chose as nearest the mean clock arrival at all corners. scripts/handoff_sdc.py turns the
# result into the stand-alone hand-off SDC; this session alone reads the helper.
#
# Environment: HANDOFF_DESIGN, HANDOFF_LEFS (technology first), HANDOFF_NETLIST, HANDOFF_SDC (the mode's project SDC, read from the project's
# root), HANDOFF_CORNERS (names), and for each corner C: HANDOFF_LIBS_C and HANDOFF_SPEF_C; HANDOFF_RAW (the
# SDC written) and HANDOFF_NOTES (the reference pins and clock arrivals, tab-separated).
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_sdc: $name is not set" }
  return $::env($name)
}
foreach lef [need HANDOFF_LEFS] { read_lef $lef }
set corners [need HANDOFF_CORNERS]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [need HANDOFF_LIBS_$corner] { read_liberty -corner $corner $lib }
}
read_verilog [need HANDOFF_NETLIST]
link_design [need HANDOFF_DESIGN]
foreach corner $corners {
  set spef [need HANDOFF_SPEF_$corner]
  if {![file exists $spef]} { error "handoff_sdc: $spef is missing" }
  read_spef -corner $corner $spef
}

# the clocks are propagated through the built tree, as at sign-off
set ::clock_tree_built 1
source [need HANDOFF_SDC]
write_sdc -no_timestamp -digits 6 [need HANDOFF_RAW]

# For each reference pin that the helper chose: its clock, and at each corner the pin's clock arrival and the
# mean over the clock's registers, midway between early and late, in the session's time unit.
set notes [open [need HANDOFF_NOTES] w]
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "handoff_sdc: the constraints chose no reference pin"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $corners {
    set here [dict get $arrivals $clock $corner]
    set mean [dict get $means $corner]
    puts $notes [join [list reference $clock $label $corner [sta::time_sta_ui $here] [sta::time_sta_ui $mean] \
      [dict size $pins]] \t]
  }
}
close $notes

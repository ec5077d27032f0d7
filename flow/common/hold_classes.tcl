# Hold buffers of a level by the endpoint that they serve, and the hold slack of the level's endpoints, at one
# corner alone (the fast one unless HOLD_CORNER names another), in one session.
#
# Every instance that hold repair named hold<number> is followed along the worst hold path through its output
# to a class:
#   sram   the path ends on an SRAM pin (address, write data, mask, enables)
#   scan   the path ends on a scan flop's SI or SE pin (shift)
#   trunk  the path starts or ends on a lane's pin, with or without a clamp on the way (tops only)
#   port   the path starts at an input port or ends at an output port
#   reg    register to register inside a unit
# For each buffer the table gives its master, area, the delay that it adds on that path (arrival at its
# output less arrival at its input), the path's slack, start and end. The endpoint table gives the hold slack
# of every endpoint under HOLD_SLACK_LIMIT ps.
#
# Settings: RESULTS_DIR, SDC_FILE, HOLD_DB (the level's database), HOLD_PARASITICS (spef, placement or
# global_routing), HOLD_SPEF (with spef), HOLD_BUFFERS_OUT and HOLD_ENDPOINTS_OUT (tables written),
# HOLD_SLACK_LIMIT (ps, 100 if unset), HOLD_LEVEL (lane or top). scan_en is left free, as hold repair sees
# it, so that shift paths are timed beside the functional ones.
source [file join [file dirname [info script]] settings.tcl]
if {$::env(HOLD_LEVEL) eq "lane"} {
  source [file join $flow_dir lane setup.tcl]
} else {
  source [file join $flow_dir top setup.tcl]
}
set ::clock_tree_built 1
set corners [list [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]]
set start_db $::env(HOLD_DB)
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]

set mode $::env(HOLD_PARASITICS)
switch -- $mode {
  spef {
    read_spef $::env(HOLD_SPEF)
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
    set_global_routing_layer_adjustment $min_layer-$max_layer [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "HOLD_PARASITICS is $mode: spef, placement or global_routing"
  }
}
# The constraints again, so that the port budgets count from the register nearest the mean clock arrival on
# these parasitics, as they do in the route stage's repair and in sign-off.
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {[llength [get_clocks -quiet ring_clk]]} {
  # as in the tops' repair: scan_en's paths into ring_clk registers exist only in the shift mode
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}
set limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 100.0}]

set block [ord::get_db_block]
set sram_master_name [expr {[info exists sram_master] ? $sram_master : ""}]
set lane_master_name [expr {[info exists lane_master] ? $lane_master : ""}]

proc pin_master {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc hold_class {start end} {
  global sram_master_name lane_master_name
  set end_master [pin_master $end]
  set start_master [pin_master $start]
  if {$sram_master_name ne "" && $end_master eq $sram_master_name} { return sram }
  if {[string match SDF* $end_master] && [get_property $end lib_pin_name] in {SI SE}} { return scan }
  if {$lane_master_name ne "" && $lane_master_name in [list $start_master $end_master]} { return trunk }
  if {[get_property $start is_port] || [get_property $end is_port]} { return port }
  return reg
}

set out [open $::env(HOLD_BUFFERS_OUT) w]
puts $out [join {buffer master area_um2 delay_ps slack_ps class clamp start end} \t]
set counted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
  if {[llength $ends] != 1} {
    error "hold buffer $name: no hold path through its output"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival_in ""
  set arrival_out ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} { set arrival_in [get_property $point arrival] }
    if {$pin_name eq "$name/Y"} { set arrival_out [get_property $point arrival] }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} {
    error "hold buffer $name: its pins are not on its worst hold path"
  }
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  # a clamp is a cell of a lane's clamp unit on the path
  set clamp no
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [string match *_clamp.* [get_full_name $pin]]} { set clamp yes }
  }
  puts $out [join [list $name [$master getName] [format %.4f $area] \
    [format %.2f [expr {$arrival_out - $arrival_in}]] [format %.2f [get_property $end slack]] \
    [hold_class $start_pin $end_pin] $clamp [get_full_name $start_pin] [get_full_name $end_pin]] \t]
  incr counted
}
close $out
puts "hold buffers classed: $counted"

# endpoints under the limit, each with its worst hold slack and class of its worst path
set out [open $::env(HOLD_ENDPOINTS_OUT) w]
puts $out [join {endpoint slack_ps class start} \t]
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $limit]
set written 0
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  puts $out [join [list [get_full_name $end_pin] [format %.2f [get_property $end slack]] \
    [hold_class $start_pin $end_pin] [get_full_name $start_pin]] \t]
  incr written
}
close $out
puts "endpoints under $limit ps: $written"
puts "worst hold slack: [format %.2f [sta::worst_slack -min]] ps"

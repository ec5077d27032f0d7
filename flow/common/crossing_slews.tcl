set database $::env(CROSSING_DB)
set spef $::env(CROSSING_SPEF)
set sdc $::env(CROSSING_SDC)
set report $::env(CROSSING_REPORT)
set limit_ps $::env(CROSSING_LIMIT_PS)
set lane_master lzw_lane
foreach path [list $database $spef $sdc] {
  if {![file readable $path]} { error "missing input $path" }
}

# slow corner only, as sign-off judges slew there
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $database
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# the column: the lanes' outline, channels included
set block [ord::get_db_block]
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {$x1 == 0} { error "no $lane_master instance in $database" }

# A net crosses when its pins lie on both sides of the column, or when one of them stands in a channel.
set nets 0
set over 0
set worst 0.0
set worst_pin none
set out [open $report w]
puts $out "net  pins  west_um  east_um  worst_slew_ps  at_pin"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set in_channel 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} { set xs {}; break }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend xs $x
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set in_channel 1 }
  }
  if {[llength $xs] < 2} continue
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  if {!$in_channel && !($west < $x0 && $east > $x1)} continue
  incr nets
  set net_worst 0.0
  set net_pin none
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set slew [get_property $pin slew_max]
    if {$slew > $net_worst} { set net_worst $slew; set net_pin [get_full_name $pin] }
  }
  if {$net_worst > $worst} { set worst $net_worst; set worst_pin $net_pin }
  if {$net_worst > 0.8 * $limit_ps} { incr over }
  puts $out [format "%s  %d  %.1f  %.1f  %.1f  %s" [$net getName] [llength $xs] [ord::dbu_to_microns $west] \
    [ord::dbu_to_microns $east] $net_worst $net_pin]
}
puts $out [format "crossing_nets %d" $nets]
puts $out [format "worst_slew_ps %.1f %s" $worst $worst_pin]
puts $out [format "above_80_pct %d of limit %.0f ps" $over $limit_ps]
close $out
puts [format "crossing nets: %d, worst slew %.1f ps at %s, %d above 80%% of %.0f ps" $nets $worst $worst_pin $over $limit_ps]

source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set start_db $results/3_pdn.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Trunk stages at the lanes' pins (lane_port_stages in the settings): each register that drives a lane's
# input pin, and each register behind a clamp gate on a lane's output pin, moves level with that pin, so that
# the trunk's long wires run between the stages and not between a lane and its port stage.
if {[info exists lane_port_stages] && $lane_port_stages} {
  proc is_flop {inst} { string match {SDF*} [[$inst getMaster] getName] }
  proc is_repeater {inst} { regexp {^(INV|BUF)} [[$inst getMaster] getName] }
  proc net_driver {net} {
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { return [$other getInst] } }
    return ""
  }
  proc inst_net {inst output} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }
  # the register that drives a net, through inverters and buffers
  proc driving_flop {net} {
    for {set hops 0} {$hops < 3 && $net ne "NULL"} {incr hops} {
      set driver [net_driver $net]
      if {$driver eq ""} { return "" }
      if {[is_flop $driver]} { return $driver }
      if {![is_repeater $driver]} { return "" }
      set net [inst_net $driver 0]
    }
    return ""
  }
  # the registers that a net feeds, through up to two gates of one load each (a repeater or a register's
  # synchronous reset)
  proc loaded_flops {net {depth 2}} {
    set flops {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_flop $inst]} { lappend flops $inst; continue }
      set out [inst_net $inst 1]
      if {$depth > 0 && $out ne "NULL" && [llength [$out getITerms]] <= 2} {
        lappend flops {*}[loaded_flops $out [expr {$depth - 1}]]
      }
    }
    return $flops
  }
  set moved 0
  foreach lane [[ord::get_db_block] getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} continue
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      set stages {}
      if {[$iterm isInputSignal]} {
        set flop [driving_flop $net]
        if {$flop ne ""} { lappend stages $flop }
      } else {
        # through the clamp gate on the lane's output
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [$load getInst] eq $lane} continue
          set out [inst_net [$load getInst] 1]
          if {$out ne "NULL"} { lappend stages {*}[loaded_flops $out] }
        }
      }
      foreach inst $stages {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
        incr moved
      }
    }
  }
  puts "trunk port stages moved level with their lane pins: $moved"
}

# Scan chains: the top's own chains take the last scan ports (own_chains in the settings). The clk flops
# split at the column's middle into the west strip and the east strip, and each strip by height
# into as many parts as it has chains. Each clk chain runs from its ports along the outer half of its strip,
# away from them, and back along the inner half. The ring_clk chain goes down the outer half of the west
# strip and up its inner half, across the north band, then down and up the east strip. No hop is long or
# crosses the lanes, over which no buffer can stand. Global placement still leaves some flops over the
# lanes; each counts on the side that legalization will move it to.
source [file join $flow_dir common scan_stitch.tcl]
set core [[ord::get_db_block] getCoreArea]
set north 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  set north [expr {max($north, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set lines [list [expr {([ord::dbu_to_microns [$core xMin]] + $west) / 2}] [expr {($west + $east) / 2}] \
  [expr {($east + [ord::dbu_to_microns [$core xMax]]) / 2}]]
proc around_column {lines north x y} {
  lassign $lines west_half middle east_half
  if {$y > $north} { return [expr {2e4 + $x}] }
  if {$x < $west_half} { return [expr {$north - $y}] }
  if {$x < $middle} { return [expr {1e4 + $y}] }
  if {$x < $east_half} { return [expr {3e4 + $north - $y}] }
  expr {4e4 + $y}
}
# out along the outer half of a strip, away from the end where the ports stand, and back along the inner half
proc out_and_back {outer_west half end x y} {
  set outer [expr {$outer_west ? $x < $half : $x > $half}]
  set away [expr {$end eq "north" ? -$y : $y}]
  expr {$outer ? $away : 1e4 - $away}
}
lassign $lines west_half middle east_half
set west_flops {}
set east_flops {}
foreach inst [scan_flops clk] {
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] < $middle} {
    lappend west_flops $inst
  } else {
    lappend east_flops $inst
  }
}
# The clk chains on one edge share its strip, cut by height into parts of equal count from south to north
# in the order that own_chains lists them.
set parts [dict create left {} right {}]
foreach {name clock edge end low high} $own_chains {
  if {$name ne "ring"} { dict lappend parts $edge $name }
}
foreach {edge flops} [list left $west_flops right $east_flops] {
  set names [dict get $parts $edge]
  set groups [expr {[llength $names] > 1 ? [split_by_height $flops [llength $names]] : [list $flops]}]
  foreach name $names group $groups { set part_flops($name) $group }
}
set chain [expr {[llength [get_ports {scan_in[*]}]] - [llength $own_chains] / 6}]
foreach {name clock edge end low high} $own_chains {
  if {$name eq "ring"} {
    set flops [scan_flops $clock]
    set key [list around_column $lines $north]
  } else {
    set flops $part_flops($name)
    set key [expr {$edge eq "left" ? [list out_and_back 1 $west_half $end] : [list out_and_back 0 $east_half $end]}]
  }
  set count [stitch_chain $flops scan_in\[$chain\] scan_out\[$chain\] $key $synchronizer_first_stage]
  puts "scan chain $chain on $clock ($name): $count flops"
  incr chain
}

# Each clamp gate moves level with the lane pin that it guards, so that the held net from the pin, which
# takes no buffer, stays a few microns long. Legalization then settles the gates inside their band.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $inst} continue
      lassign [$gate getLocation] gate_x gate_y
      $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
      incr moved
    }
  }
}
puts "clamp gates moved to their lane pins: $moved"

# The version field's tie cells stand side by side in one row at the middle of their loads, so that the spare
# inverters that the spare-cell change puts beside them can take any bit over in metal. Repair would merge
# neighbouring ties, so they are kept untouched.
set ties {}
set load_x 0
set load_y 0
set loads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $revision_ties [$inst getName]]} continue
  lappend ties $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [[$load getInst] getLocation] x y
      incr load_x $x
      incr load_y $y
      incr loads
    }
  }
}
if {[llength $ties] != 8 || $loads == 0} {
  error "expected the 8 tie cells of the version field with their loads, found [llength $ties] and $loads loads"
}
set x [expr {$load_x / $loads}]
set y [expr {$load_y / $loads}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties] {
  $inst setLocation $x $y
  $inst setDoNotTouch 1
  incr x [[$inst getMaster] getWidth]
}
puts "version tie cells grouped at [ord::dbu_to_microns [expr {$load_x / $loads}]] [ord::dbu_to_microns $y] um"

# Legalization with the channels closed, then repair with them open: a net that crosses the column gets a
# repeater at least every max_wire_length, and legalization puts those that land over a lane into the
# nearest channel rows. Each lane keeps a blockage over its halo.
detailed_placement
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
set halo_x [ord::microns_to_dbu $lane_halo]
set halo_y [ord::microns_to_dbu $repeater_gap]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v

# reports at the slow corner for setup and the fast corner for hold, with ideal clocks
file mkdir $results/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/4_place_drv.rpt
write_figures $results/4_place.figures place

# congestion after a first global route, for the record only
global_route -allow_congestion -verbose -congestion_report_file $results/reports/4_place_congestion.rpt

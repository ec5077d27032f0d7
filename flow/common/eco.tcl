# ECO stage on a routed database, sourced by each level's eco.tcl after its setup. The change set's change.tcl
# declares its mode, base and reason and makes its edits with the eco_* procedures below. ECO_BASE_DB is the
# base layout, ECO_DIR the change set, and RESULTS_DIR takes the outputs, named as the full flow's final ones.
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_BASE_DB)
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]
source [file join $flow_dir common figures.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $results/reports

set ::eco_added {}
set ::eco_moved {}
set ::eco_log [open $results/reports/8_eco_edits.txt w]

proc eco_note {text} {
  puts $::eco_log $text
  puts "eco: $text"
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# the net on a pin, for a change set that names nets by the pins they join
proc eco_net_of {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  return [$net getName]
}

# a new cell, placed by legalization at the free sites nearest x y (um)
proc eco_add_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "eco: instance $name exists" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
  eco_note "add $name $master_name near $x $y"
  return $inst
}

# one of the few listed moves of an existing cell
proc eco_move {name x y} {
  set inst [eco_inst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::eco_moved $inst
  eco_note "move $name to $x $y"
}

proc eco_add_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists" }
  odb::dbNet_create [ord::get_db_block] $name
  eco_note "net $name"
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { error "eco: $inst_name/$pin is already on [[$iterm getNet] getName]" }
  $iterm connect [eco_net $net_name]
  eco_note "connect $inst_name/$pin $net_name"
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  $iterm disconnect
  eco_note "disconnect $inst_name/$pin [$net getName]"
}

# the loads of one net moved to another, its driver staying
proc eco_move_loads {from_net to_net} {
  set loads {}
  foreach iterm [[eco_net $from_net] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  }
  foreach load $loads {
    lassign $load inst_name pin
    eco_disconnect $inst_name $pin
    eco_connect $inst_name $pin $to_net
  }
  return [llength $loads]
}

# Each input of a cell but those listed goes to the tie net given, so that no spare input floats.
proc eco_tie_inputs {inst_name net_name {except {}}} {
  foreach iterm [[eco_inst $inst_name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in $except} continue
    $iterm connect [eco_net $net_name]
  }
}

# The clock tree's leaf nets of a clock that no clock gate stands before: nets driven by a tree buffer that
# drive register clock pins, reached from the clock's port through buffers and inverters alone.
proc eco_clock_leaves {clock_port} {
  set leaves {}
  set frontier [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {[regexp {^(SDF|DFF|ASYNC)} $name]} {
          set leaf 1
        }
      }
      if {$leaf && [$net getName] ne [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# A spare flop joins the nearest leaf net, by its driver, of the clocks given, so that a later metal change
# leaves the clock tree as it is.
proc eco_clock_leaf {inst_name pin clock_ports} {
  lassign [[eco_inst $inst_name] getLocation] x y
  set best ""
  set best_distance 0
  foreach clock_port $clock_ports {
    if {![info exists ::eco_leaves($clock_port)]} { set ::eco_leaves($clock_port) [eco_clock_leaves $clock_port] }
    foreach net $::eco_leaves($clock_port) {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} { error "eco: no ungated leaf of $clock_ports" }
  eco_connect $inst_name $pin [$best getName]
}

# connections of every net, to find those that the change touched
proc eco_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc eco_touched_nets {before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  foreach inst $::eco_moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
    }
  }
  return [lsort -unique $touched]
}

# Legalization moves only the new and listed cells: every other cell is locked around it.
proc eco_remove_fill {fill_masters} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $fill_masters {
      if {[string match $pattern $name]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

proc eco_legalize {fill_masters} {
  set block [ord::get_db_block]
  set removed [eco_remove_fill $fill_masters]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_added && $inst ni $::eco_moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  filler_placement $fill_masters
  eco_note "fill removed $removed and placed again"
}

# The base's own slack, which the change must not make worse past the flow's margins. Hold has a floor of its
# own on the extracted wires, the level's eco_hold_margin, which an all-layer change set closes to whatever
# the base had: the global routes' estimate misses some ends by more than the route stage's margin covers.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_repair_constraints $sdc
set setup_floor [expr {min([sta::worst_slack -max], 0.0)}]
set hold_floor $eco_hold_margin
set hold_setup_floor [expr {min([sta::worst_slack -max], $eco_setup_margin)}]
eco_note "base: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# the change set
set eco_mode ""
set eco_base ""
set eco_reason ""
set ::eco_before [eco_connections]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental
source $eco_dir/change.tcl
if {$eco_mode ni {all_layer metal_only} || $eco_base eq "" || $eco_reason eq ""} {
  error "eco: $eco_dir/change.tcl must set eco_mode (all_layer or metal_only), eco_base and eco_reason"
}
eco_note "mode $eco_mode, base $eco_base"
global_connect
if {[llength $::eco_added] || [llength $::eco_moved]} {
  eco_legalize $fill_masters
}

# Only the nets whose pins changed or moved lose their wires; the router takes the rest as they are.
set touched [eco_touched_nets $::eco_before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
eco_note "nets rewired [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $results/reports/8_eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_antennas -report_file $results/reports/8_eco_antennas.rpt

# Setup and hold on the extracted layout at both corners. An all-layer change repairs what it broke, and every
# hold end under the level's floor on the extracted wires: setup repair acts only on paths below the base's
# own worst slack, hold repair keeps setup at the level's setup floor or the base's worst, and the router
# then takes the new buffers' nets alone.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_repair_constraints $sdc
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
eco_note "after routing: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
if {$eco_mode eq "all_layer" && ($worst_setup < $setup_floor - 0.5 || $worst_hold < $hold_floor)} {
  set ::eco_before [eco_connections]
  array unset before_insts
  foreach inst [$block getInsts] {
    set before_insts([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # the fill comes out first, so that the repair finds free sites; legalization puts it back
  eco_note "fill removed before repair: [eco_remove_fill $fill_masters]"
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_floor
  repair_timing -hold -hold_margin $hold_floor -setup_margin $hold_setup_floor {*}$hold_repair_options
  # new cells, and cells that the repair resized or moved, which legalization may then move and whose nets
  # the router takes again
  foreach inst [$block getInsts] {
    if {![info exists before_insts([$inst getName])]} {
      lappend ::eco_added $inst
      eco_note "repair adds [$inst getName] [[$inst getMaster] getName]"
    } elseif {$before_insts([$inst getName]) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend ::eco_moved $inst
      eco_note "repair changes [$inst getName] to [[$inst getMaster] getName]"
    }
  }
  eco_legalize $fill_masters
  foreach net [eco_touched_nets $::eco_before] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/8_eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_repair_constraints $sdc
  eco_note "after repair: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
check_placement
foreach net [list $power_net $ground_net] { check_power_grid -net $net }
if {[info exists lane_power_net]} { check_power_grid -net $lane_power_net }

# The extraction drops the router's patches from the database, so the layout is written before it.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners { read_spef -corner $corner $results/final.spef }
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $results/reports/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/8_eco_drv.rpt
write_figures $results/final.figures eco
eco_note "final: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
close $::eco_log
set mode_file [open $results/eco_mode w]
puts $mode_file $eco_mode
close $mode_file

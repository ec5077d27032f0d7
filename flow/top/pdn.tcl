source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set start_db $results/2_floorplan.odb
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]

# supplies: the top's own cells on VDD, the lanes on VDD_LZ, one ground joined in metal
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $lane_power_net -inst_pattern .* -pin_pattern "^${lane_power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $lane_power_net

# Bumps stand on a 50 um grid from (25, 25), VDD_LZ and VSS over the lanes and VDD and VSS elsewhere. Each
# bump column gets an M9 strap of each of its nets on either side of its centre, so that a bump of either
# net lands on a strap of its own. Over the lanes the lane grid draws these straps with VDD_LZ, and the
# core grid's straps stop at the lanes.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes $inst }
}
set lane_x0 [ord::dbu_to_microns [[[lindex $lanes 0] getBBox] xMin]]
set lane_x1 [ord::dbu_to_microns [[[lindex $lanes 0] getBBox] xMax]]
set columns {}
for {set x [expr {$bump_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} { lappend columns $x }

# Vias between the upper straps stand at the pitch that the deck allows; the generated default is closer.
set cut_pitch_m7 {0.078 0.078}
set cut_pitch_m9 {0.114 0.114}

# grid of the top's own cells in the strips and the north band, with the M8 and M9 mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -offset 2.700
add_pdn_stripe -grid core -layer M8 {*}$strap_m8 -offset 6.000 -nets [list $lane_power_net $ground_net $power_net]
foreach x $columns {
  add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -offset [expr {$x + $bump_strap_offset - $core_x}] \
    -number_of_straps 2 -nets [list $power_net $ground_net]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m9

# Grid over the lanes: M7 straps land on the lanes' M6 pins, and the M9 straps under the bumps carry VDD_LZ.
# Each lane's grid stops short of the repeater rows in the channels, which the core grid feeds with VDD.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo [list 0 $repeater_gap 0 $repeater_gap]
add_pdn_stripe -grid lanes -layer M7 -nets [list $lane_power_net $ground_net] {*}$strap_m7 -offset 2.700
foreach x $columns {
  if {$x < $lane_x0 || $x > $lane_x1} continue
  add_pdn_stripe -grid lanes -layer M9 {*}$strap_m9 -offset [expr {$x + $bump_strap_offset - $lane_x0}] \
    -number_of_straps 2 -nets [list $lane_power_net $ground_net]
}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch $cut_pitch_m9

pdngen

# The grid ends each lane's M9 straps at the last M8 strap inside the lane, which leaves gaps of 20 um at the
# channels, under some of the bumps. Each strap over the column is joined into one from its lowest to its
# highest piece, and the ground straps reach up through the north band as well.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net [list $lane_power_net $ground_net] {
  set pieces {}
  set swires [[$block findNet $net] getSWires]
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict lappend pieces [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  dict for {x0 boxes} $pieces {
    if {[llength $boxes] < 2} continue
    set x1 [lindex $boxes 0 0]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    odb::dbSBox_create [lindex $swires 0] $m9 $x0 $y0 $x1 $y1 STRIPE
  }
}

# The channels' rows belong to the core grid, which draws its VDD straps and pins on M9 there too, over the
# joined VDD_LZ straps. Within the column those pieces, their vias and their pins go.
set column_y0 1e12
set column_y1 0
foreach inst $lanes {
  set column_y0 [expr {min($column_y0, [[$inst getBBox] yMin])}]
  set column_y1 [expr {max($column_y1, [[$inst getBBox] yMax])}]
}
set column [list [ord::microns_to_dbu $lane_x0] $column_y0 [ord::microns_to_dbu $lane_x1] $column_y1]
proc in_column {column box} {
  lassign $column x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
set removed 0
foreach swire [[$block findNet $power_net] getSWires] {
  foreach box [$swire getWires] {
    if {![in_column $column $box]} continue
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[$via getTopLayer] ne $m9} continue
    } elseif {[$box getTechLayer] ne $m9} {
      continue
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}
foreach bterm [[$block findNet $power_net] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![in_column $column $box]} continue
      odb::dbBox_destroy $box
      incr removed
    }
  }
}
puts "VDD pieces on M9 removed from the column: $removed"

# A bump row whose 16 um pads reach across the column's north edge lands beyond the ends of the VDD_LZ
# straps, which stop at the last M8 strap inside the top lane, and short of the north band's VDD straps. There
# the VDD_LZ straps go on over those pads, and the VDD straps, with their vias and pins, start 2 um clear of
# them. Where no pad reaches across the edge the grid stays as drawn.
set bump_pad 16.0
set column_top [ord::dbu_to_microns $column_y1]
set reach ""
for {set y [expr {$bump_pitch / 2}]} {$y - $bump_pad / 2 < $column_top} {set y [expr {$y + $bump_pitch}]} {
  if {$y + $bump_pad / 2 > $column_top} { set reach [expr {$y + $bump_pad / 2 + 1.0}] }
}
if {$reach ne ""} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set clear_dbu [ord::microns_to_dbu [expr {$reach + 2.0}]]
  set tops {}
  set lane_swire [lindex [[$block findNet $lane_power_net] getSWires] 0]
  foreach swire [[$block findNet $lane_power_net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set key [list [$box xMin] [$box xMax]]
      if {![dict exists $tops $key] || [dict get $tops $key] < [$box yMax]} { dict set tops $key [$box yMax] }
    }
  }
  set spans {}
  dict for {key top} $tops {
    lassign $key x0 x1
    if {$top >= $reach_dbu || $top < $column_y0} continue
    odb::dbSBox_create $lane_swire $m9 $x0 $top $x1 $reach_dbu STRIPE
    lappend spans $key
  }
  proc over_spans {spans box y0 y1} {
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} { return 0 }
    foreach span $spans {
      lassign $span x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} { return 1 }
    }
    return 0
  }
  set trimmed 0
  foreach swire [[$block findNet $power_net] getSWires] {
    foreach box [$swire getWires] {
      if {![over_spans $spans $box $column_y1 $clear_dbu]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] ne $m9} continue
        odb::dbSBox_destroy $box
      } elseif {[$box getTechLayer] eq $m9} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbSBox_destroy $box
        if {$y1 > $clear_dbu} { odb::dbSBox_create $swire $m9 $x0 $clear_dbu $x1 $y1 STRIPE }
      } else {
        continue
      }
      incr trimmed
    }
  }
  foreach bterm [[$block findNet $power_net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m9 || ![over_spans $spans $box $column_y1 $clear_dbu]} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbBox_destroy $box
        if {$y1 > $clear_dbu} { odb::dbBox_create $bpin $m9 $x0 $clear_dbu $x1 $y1 }
        incr trimmed
      }
    }
  }
  puts [format "VDD_LZ straps carried over the pads across the column's north edge to y %.2f: %d; VDD shapes trimmed: %d" \
    $reach [llength $spans] $trimmed]
}

# Where a core strap on M8 meets the edge of a channel the grid clips it, and a clip under 0.3 um wide
# can stand 60 nm from a clip of another net (M8.S.5). Such slivers carry no current of note; they go, with
# any via on them.
set m8 [[ord::get_db_tech] findLayer M8]
set sliver [ord::microns_to_dbu 0.3]
set slivers {}
foreach net [list $power_net $lane_power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      if {min([$box dx], [$box dy]) < $sliver} { lappend slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
set removed 0
foreach net [list $power_net $lane_power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      foreach area $slivers {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[$via getTopLayer] ne $m8 && [$via getBottomLayer] ne $m8} continue
        } elseif {[$box getTechLayer] ne $m8} {
          continue
        }
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
if {$removed} { puts "M8 slivers under 0.3 um removed: [llength $slivers], with their vias: $removed shapes" }

foreach net [list $power_net $lane_power_net $ground_net] { check_power_grid -net $net }

write_db $results/3_pdn.odb
write_def $results/3_pdn.def

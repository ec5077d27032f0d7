# spare cells: one cluster a point of a regular grid over the logic area, each with its own tie cell
set spare_mix {
  inv INVx2_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  ao AO22x1_ASAP7_75t_R 1
  and AND2x2_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Every input is tied low, the scan flop's clock too. A spare flop on the tree would load its leaf with a
# long wire and move the arrivals of the registers there, so the tree stays as built and a later change that
# uses a flop joins its clock to the nearest leaf of the clock it needs.
proc spare_cluster {name x y} {
  eco_add_cell ${name}_tie $::spare_tie $x $y
  eco_add_net ${name}_low
  eco_connect ${name}_tie L ${name}_low
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set cell ${name}_$kind$index
      eco_add_cell $cell $master $x $y
      eco_tie_inputs $cell ${name}_low
    }
  }
}

# grid points over the core, none within margin um of a macro or of a box in keep_out (um)
proc spare_points {columns rows margin {keep_out {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::dbu_to_microns [$core dy]]
  set boxes $keep_out
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $width * ($column + 0.5) / $columns}]
      set y [expr {$y0 + $height * ($row + 0.5) / $rows}]
      set clear 1
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
          set clear 0
          break
        }
      }
      if {$clear} { lappend points [list [format %.2f $x] [format %.2f $y]] }
    }
  }
  return $points
}

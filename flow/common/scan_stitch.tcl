# Chains by location. By default a chain runs in strips from west to east, up and down within each strip;
# a key procedure of (x, y) in microns can give another order. SDFH flops have only QN, so every stage
# inverts the shifted data.
proc snake_key {strip_width x y} {
  set column [expr {int($x / $strip_width)}]
  expr {$column * 1e6 + ($column % 2 ? -$y : $y)}
}

proc stitch_chain {flops in_port out_port key {not_last {}}} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend placed [list [{*}$key $x $y] $inst]
  }
  set order [lmap item [lsort -real -index 0 $placed] { lindex $item 1 }]

  # a chain must not end on a synchronizer's first stage, whose output the crossing check follows
  while {$not_last ne "" && [llength $order] > 1 && [string match $not_last [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the RTL ties each scan output low until the chains exist
  set out [$block findBTerm $out_port]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  return [llength $order]
}

# scan flops of the block, optionally those of one clock only
proc scan_flops {{clock ""}} {
  set flops {}
  if {$clock eq ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
  } else {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
  }
  return $flops
}

# split flops into bands of equal count from south to north
proc split_by_height {flops bands} {
  set placed [lmap inst $flops { list [[$inst getBBox] yMin] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $placed] { lindex $item 1 }]
  set size [expr {double([llength $sorted]) / $bands}]
  set groups {}
  for {set band 0} {$band < $bands} {incr band} {
    lappend groups [lrange $sorted [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
  }
  return $groups
}

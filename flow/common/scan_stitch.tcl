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

# Flops of a chain in shift order, from its input port to its output port, following each stage's output
# through buffers to the next SI pin. Returns the flops and the buffers passed on the way.
proc chain_order {in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  set buffers {}
  set net [[$block findBTerm $in_port] getNet]
  set out_net [[$block findBTerm $out_port] getNet]
  while 1 {
    # the SI pins and the out port reached from this net through buffers alone
    set found {}
    set reached_out 0
    set nets [list $net]
    while {[llength $nets]} {
      set next {}
      foreach n $nets {
        if {$n eq $out_net} { set reached_out 1 }
        foreach iterm [$n getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
          } elseif {[string match BUF* $master]} {
            lappend buffers $inst
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $found] == 0 && $reached_out} { break }
    if {[llength $found] != 1} {
      error "chain $in_port: [llength $found] SI pins after [llength $flops] flops"
    }
    set flop [lindex $found 0]
    if {$flop in $flops} { error "chain $in_port: a loop at [$flop getName]" }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  list $flops $buffers
}

# Regroups a stitched chain by clock leaf, once the clock tree stands: the flops that one tree net clocks
# follow each other, so that a shift path within a leaf sees almost no skew and needs no hold delay. The
# leaves go in the order of their flops' mean place in the chain as stitched by location, and each leaf keeps
# that order within itself; the first and the last flop keep their places beside the ports, and their leaves
# come first and last. Buffers that served the old shift paths alone are removed. Returns the number of
# leaves, and of shift paths between flops on different leaves before and after.
proc regroup_chain_by_leaf {in_port out_port} {
  set block [ord::get_db_block]
  lassign [chain_order $in_port $out_port] flops buffers
  set count [llength $flops]
  if {$count < 3} { return [list 0 0 0] }
  set leaf_of {}
  set sum {}
  set members {}
  set index 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict set leaf_of $flop $leaf
    dict incr sum $leaf $index
    dict lappend members $leaf $flop
    incr index
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set ranked {}
  dict for {leaf list} $members {
    set rank [expr {double([dict get $sum $leaf]) / [llength $list]}]
    if {$leaf eq [dict get $leaf_of $first]} { set rank -1.0 }
    if {$leaf eq [dict get $leaf_of $last]} { set rank [expr {$count + 1.0}] }
    lappend ranked [list $rank $leaf]
  }
  set order [list $first]
  foreach item [lsort -real -index 0 $ranked] {
    foreach flop [dict get $members [lindex $item 1]] {
      if {$flop ne $first && $flop ne $last} { lappend order $flop }
    }
  }
  lappend order $last
  if {[llength $order] != $count} { error "chain $in_port: regrouping lost flops" }

  set crossings_before 0
  set crossings_after 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[dict get $leaf_of $a] ne [dict get $leaf_of $b]} { incr crossings_before }
  }
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[dict get $leaf_of $a] ne [dict get $leaf_of $b]} { incr crossings_after }
  }

  # the first flop's SI and the port that the last one drives stay as they are
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
  # buffers left without loads, from the last towards the first
  foreach buffer [lreverse $buffers] {
    set out [[$buffer findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  list [dict size $members] $crossings_before $crossings_after
}

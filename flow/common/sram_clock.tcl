# clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name in $corner"
  }
  expr {($early + $late) / 2}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output pins of the buffers that the tree from a clock port drives before any clock gate
proc ungated_tree {port buffers} {
  set block [ord::get_db_block]
  set outputs {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $buffers} continue
        set output [$inst findITerm Y]
        lappend outputs $output
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $outputs
}

# A buffer of its own for a clock pin, on a new net, placed later by join_tree_net
proc own_clock_buffer {iterm master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Feeds a clock pin's own buffer from the tree net within reach on which the pin arrives closest to the target
# at the fast corner. The buffer stands beside the tree buffer that drives that net, so the tree net takes one
# short branch and the long wire to the pin is the new buffer's load. The reach doubles until some tree buffer
# lies within it.
proc join_tree_net {buffer iterm target reach tree} {
  lassign [iterm_center $iterm] x y
  set outputs {}
  while {![llength $outputs]} {
    foreach output $tree {
      lassign [iterm_center $output] bx by
      if {abs($bx - $x) + abs($by - $y) <= $reach} { lappend outputs $output }
    }
    set reach [expr {2 * $reach}]
  }
  set input [$buffer findITerm A]
  set best ""
  foreach output $outputs {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [$output getNet]
    $buffer setLocation {*}[[$output getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival [iterm_name $iterm] fast] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $output] }
  }
  set output [lindex $best 1]
  $input disconnect
  $input connect [$output getNet]
  $buffer setLocation {*}[[$output getInst] getLocation]
}

# lead of each SRAM clock pin on the flip-flops' mean arrival, at the slow and fast corners
proc report_sram_lead {pins clock} {
  set means {}
  foreach corner {slow fast} { dict set means $corner [mean_clock_arrival $clock $corner] }
  set lines [list [format "%-48s %-28s %10s %10s" SRAM "tree net" "lead slow" "lead fast"]]
  foreach pin $pins {
    set leads {}
    foreach corner {slow fast} {
      lappend leads [format %.1f [expr {[dict get $means $corner] - [clock_arrival [iterm_name $pin] $corner]}]]
    }
    set source [[$pin getNet] getName]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set source [[[[$driver getInst] findITerm A] getNet] getName]
    }
    lappend lines [format "%-48s %-28s %10s %10s" [[$pin getInst] getName] $source {*}$leads]
  }
  lappend lines "flip-flop mean arrival: slow [format %.1f [dict get $means slow]] ps, fast [format %.1f [dict get $means fast]] ps"
  join $lines \n
}

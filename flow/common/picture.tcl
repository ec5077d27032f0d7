source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Scan chains to draw (PICTURE_CHAINS, chain numbers, or own for the top's own, after the lanes' chains): each chain is traced from its scan output back to its
# scan input, through the scan flops' SI pins and any buffer or inverter between them.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "picture: no port scan_out\[$chain\]" }
  set net [$port getNet]
  set flops {}
  while {1} {
    if {$net eq "NULL"} { error "picture: chain $chain is open" }
    # the net of a scan input port ends the chain
    if {[llength $flops] && [llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "picture: net [$net getName] of chain $chain has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "picture: chain $chain passes $master [$inst getName]"
    }
    if {[llength $flops] > 20000} { error "picture: chain $chain does not end" }
  }
  if {![llength $flops]} { error "picture: chain $chain has no scan flop" }
  return $flops
}
set chain_groups {}
if {[info exists ::env(PICTURE_CHAINS)]} {
  set chains $::env(PICTURE_CHAINS)
  if {$chains eq "own"} {
    # the top's own chains follow the lanes' four each
    set count [llength [lsearch -all [lmap port [[ord::get_db_block] getBTerms] {$port getName}] {scan_in\[*}]]
    set lanes [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] lzw_lane]]
    set chains {}
    for {set chain [expr {4 * $lanes}]} {$chain < $count} {incr chain} { lappend chains $chain }
  }
  foreach chain $chains {
    set flops [chain_flops $chain]
    puts "picture: chain $chain, [llength $flops] flops"
    lappend chain_groups $flops
  }
}

# the view is set up inside the window, which the display controls need
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer $::env(PICTURE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible $::env(PICTURE_SUPPLIES)
  gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_SUPPLIES)
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::env(PICTURE_SUPPLIES)
  if {$::env(PICTURE_HEATMAP) ne ""} { gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true }
  # instances whose names match the pattern stand out in the highlight colour
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  # each chain's flops in a highlight colour of their own, found by their exact names (a name pattern
  # would search every instance once a flop)
  set group 0
  foreach flops $chain_groups {
    foreach name $flops { gui::highlight_inst $name $group }
    incr group
  }
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
  } else {
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
  }
  gui::hide
} false

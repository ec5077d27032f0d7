# stage figures for the run records, one name and value a line
proc write_figures {path stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set slvt 0
  set flops 0
  set scan_flops 0
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} { incr slvt }
      if {[string match DFF* [$master getName]]} { incr flops }
      if {[string match SDF* [$master getName]]} { incr scan_flops }
    }
  }
  set figures [dict create \
    stage $stage \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_fast_ps [format %.1f [sta::worst_slack -min]] \
    instances [llength [$block getInsts]] \
    cells $cells \
    flops $flops \
    scan_flops $scan_flops \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]]
  set out [open $path w]
  dict for {name value} $figures { puts $out "$name $value" }
  close $out
  dict for {name value} $figures { puts "figure $name $value" }
}

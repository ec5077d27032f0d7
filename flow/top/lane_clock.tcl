# insertion delay of a block's clock pin in one timing view: the max clock tree path at zero input slew,
# rise and fall averaged, which is the figure the tree builder balances with
proc view_insertion {lib pin} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0} { error "no clock tree path for $pin in $lib" }
  set values {}
  foreach table {cell_rise cell_fall} {
    regexp -start [string first $table $text $arc] {values\("([-0-9.]+)} $text -> value
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# each lane's clock pin arrival, the lane's own insertion and their sum against the top registers' mean
proc report_lane_clock {master clock} {
  set block [ord::get_db_block]
  set insertion {}
  set means {}
  foreach corner {slow fast} {
    set lib [lsearch -inline [set ::${corner}_libs] *${master}_*.lib]
    dict set insertion $corner [view_insertion $lib $clock]
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  set lines [list [format "%-20s %12s %12s %14s %14s" lane "pin slow" "pin fast" "late slow" "late fast"]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set row [list [$inst getName]]
    set late {}
    foreach corner {slow fast} {
      set pin [clock_arrival [$inst getName]/$clock $corner]
      lappend row [format %.1f $pin]
      lappend late [format %.1f [expr {$pin + [dict get $insertion $corner] - [dict get $means $corner]}]]
    }
    lappend lines [format "%-20s %12s %12s %14s %14s" {*}$row {*}$late]
  }
  lappend lines "lane insertion: slow [format %.1f [dict get $insertion slow]] ps, fast [format %.1f [dict get $insertion fast]] ps"
  lappend lines "top register mean arrival: slow [format %.1f [dict get $means slow]] ps, fast [format %.1f [dict get $means fast]] ps"
  join $lines \n
}

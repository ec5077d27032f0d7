source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]
set netlist $::env(NETLIST)
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs by table
set block [ord::get_db_block]
set columns {}
foreach pattern $sram_columns {
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
      lappend column [$inst getName]
    }
  }
  if {[llength $column] != 4} { error "floorplan: [llength $column] SRAMs match $pattern, 4 expected" }
  lappend columns [lsort -dictionary $column]
}

# Columns of two facing pairs stand side by side in the middle of the lane. In each pair the left SRAM is
# mirrored so that both pin edges face the channel between them. The south row lies on the core's south edge
# and the north row on its north edge, with origins on the M4 track pitch so that every pin is on track.
lassign $core_area core_x0 core_y0 core_x1 core_y1
set column_width [expr {2 * $sram_width + $sram_channel}]
set row_width [expr {3 * $column_width + 2 * $sram_column_gap}]
set first_x [expr {$core_x0 + round(($core_x1 - $core_x0 - $row_width) / 2 / $site_width) * $site_width}]
set south_y [expr {ceil($core_y0 / $sram_pin_pitch) * $sram_pin_pitch}]
set north_y [expr {floor(($core_y1 - $sram_height) / $sram_pin_pitch) * $sram_pin_pitch}]
set srams {}
foreach column $columns index {0 1 2} {
  set left [expr {$first_x + $index * ($column_width + $sram_column_gap)}]
  set right [expr {$left + $sram_width + $sram_channel}]
  foreach name $column x [list $left $right $left $right] y [list $south_y $south_y $north_y $north_y] \
      orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lappend srams [$block findInst $name]
  }
}

# keep-outs around the SRAMs: no standard cell in the halo, and rows cut there
foreach inst $srams {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins in the band between the SRAM rows, in_* at the middle of the west edge and out_* of the east edge
set band_low [expr {$south_y + $sram_height + $sram_halo}]
set band_high [expr {$north_y - $sram_halo}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$band_low-$band_high
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# scan flops
source [file join $flow_dir common scan_swap.tcl]
puts "scan flops: [swap_scan_flops $scan_twins scan_en]"

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

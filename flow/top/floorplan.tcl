source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set netlist $::env(NETLIST)
set sdc $::env(SDC_FILE)
source [file join $flow_dir common load.tcl]

# lanes, from the netlist
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes [$inst getName] }
}
set lanes [lsort -dictionary $lanes]
set count [llength $lanes]
if {$count < 6 || $count > 8} { error "floorplan: $count lanes" }
set master [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$master getWidth]]
set lane_height [ord::dbu_to_microns [$master getHeight]]

# outline on the bump grid, just large enough for the strips, the column and the north band
proc on_grid {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
set column_height [expr {$count * $lane_height + ($count - 1) * $lane_channel}]
set die_width [on_grid [expr {$west_strip + $lane_width + $east_strip}] $bump_pitch]
set die_height [on_grid [expr {$core_margin + $column_height + $north_band}] $bump_pitch]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts "outline: $die_width x $die_height um for $count lanes"

# one column, all R0, from the core's south edge, lane 0 at the north
set lane_x [expr {round(($die_width - $lane_width) / 2 / $lane_grid) * $lane_grid}]
set pitch [expr {$lane_height + $lane_channel}]
foreach name $lanes index [lsearch -all $lanes *] {
  set y [expr {$core_margin + ($count - 1 - $index) * $pitch}]
  place_macro -macro_name $name -location [list $lane_x $y] -orientation R0
}

# keep-outs: lane halos, with the channels and the space below the column closed until repair
set halo_x [ord::microns_to_dbu $lane_halo]
set half_channel [ord::microns_to_dbu [expr {$lane_channel / 2}]]
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $half_channel}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $half_channel}]
}
cut_rows -halo_width_x $lane_halo -halo_width_y $repeater_gap

# clamp bands beside the column, skid control beside the west pins
set box [[$block findInst [lindex $lanes 0]] getBBox]
set column_west [expr {[ord::dbu_to_microns [$box xMin]] - $lane_halo}]
set column_east [expr {[ord::dbu_to_microns [$box xMax]] + $lane_halo}]
lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $skid_box skid_width skid_below skid_above
set middle [expr {$die_height / 2}]
set region_boxes [dict create \
  west [list [expr {$column_west - $clamp_band}] $core_y0 $column_west $core_y1] \
  east [list $column_east $core_y0 [expr {$column_east + $clamp_band}] $core_y1] \
  skid [list $core_x0 [expr {$middle + $skid_below}] [expr {$core_x0 + $skid_width}] [expr {$middle + $skid_above}]]]
dict for {side patterns} $regions {
  set region [odb::dbRegion_create $block $side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [dict get $region_boxes $side] { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $side]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
    }
  }
  if {$members == 0} { error "floorplan: no cell matches region $side ($patterns)" }
  puts "region $side: $members cells"
}

# Pins: streams at the middle of the west and east edges, ring and test controls and the lanes' chains on
# the north edge, and each of the top's own chains on the edge of its region (own_chains in the settings).
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[expr {$middle - $port_band}]-[expr {$middle + $port_band}]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[expr {$middle - $port_band}]-[expr {$middle + $port_band}]
set chains [llength [get_ports {scan_in[*]}]]
set chain [expr {$chains - [llength $own_chains] / 6}]
set north [get_ports $north_pins]
for {set lane_chain 0} {$lane_chain < $chain} {incr lane_chain} {
  if {[info exists lane_chain_ports] && $lane_chain_ports eq "beside"} {
    # level with the lane, whose chains enter on its west edge and leave on its east edge
    set box [[$block findInst [lindex $lanes [expr {$lane_chain / 4}]]] getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    set_io_pin_constraint -pin_names [get_ports "scan_in\[$lane_chain\]"] -region left:$low-$high
    set_io_pin_constraint -pin_names [get_ports "scan_out\[$lane_chain\]"] -region right:$low-$high
    continue
  }
  lappend north [get_ports "scan_in\[$lane_chain\]"] [get_ports "scan_out\[$lane_chain\]"]
}
# A span of "auto" puts a chain's ports at the end of its part of the column: the chains on one edge split
# the column's height evenly from south to north in the order listed.
set column_south [expr {$core_margin}]
proc auto_span {own_chains column_south column_height span name} {
  set edge_chains {}
  set this_edge ""
  foreach {chain_name clock edge end low high} $own_chains {
    if {$chain_name eq $name} { set this_edge $edge; set this_end $end }
  }
  foreach {chain_name clock edge end low high} $own_chains {
    if {$edge eq $this_edge} { lappend edge_chains $chain_name }
  }
  set part [expr {double($column_height) / [llength $edge_chains]}]
  set index [lsearch $edge_chains $name]
  set south [expr {$column_south + $index * $part}]
  set north [expr {$south + $part}]
  if {$this_end eq "north"} { return [list [expr {$north - $span}] $north] }
  return [list $south [expr {$south + $span}]]
}
foreach {name clock edge end low high} $own_chains {
  set in [get_ports "scan_in\[$chain\]"]
  set out [get_ports "scan_out\[$chain\]"]
  if {$end eq "-"} {
    set_io_pin_constraint -pin_names $in -region $edge:0-$column_west
    set_io_pin_constraint -pin_names $out -region $edge:$column_east-$die_width
  } elseif {$low eq "auto"} {
    lassign [auto_span $own_chains $column_south $column_height $chain_port_span $name] span_low span_high
    set_io_pin_constraint -pin_names [list $in $out] -region $edge:$span_low-$span_high
    puts [format "scan chain %d (%s): ports from y %.2f to %.2f" $chain $name $span_low $span_high]
  } else {
    set_io_pin_constraint -pin_names [list $in $out] -region $edge:[expr {$middle + $low}]-[expr {$middle + $high}]
  }
  puts "scan chain $chain ($name, $clock): ports on the $edge edge"
  incr chain
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# scan flops
source [file join $flow_dir common scan_swap.tcl]
puts "scan flops: [swap_scan_flops $scan_twins scan_en]"

# Clamps: each net from a lane output into its clamp gate stays as synthesized. A repair buffer there would
# sit on VDD with a floating input while VDD_LZ is off, and a gate remapped onto the net would no longer be
# a clamp. The gates themselves stay free, so that their outputs can be buffered.
set clamped_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    $net setDoNotTouch 1
    incr clamped_nets
  }
}
puts "clamps: $clamped_nets lane output nets held"

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

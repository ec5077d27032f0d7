set eco_mode all_layer
set eco_base_layout flow
set eco_base {release 1.0 flow with the version field on tie cells, the full flow's routed top}
set eco_reason {spare cells for later metal-only changes, as the spare-cell plan of the specification gives, and spare inverters beside the version field's tie cells}

source [file join $flow_dir common spares.tcl]

# A grid of 7 columns over the core and rows about 66 um apart (12 over the six-lane top's core, 16 over the
# eight-lane one's), less the points on the lanes and in their channels, leaves columns in the west and east
# strips and a row in the north band.
set index 0
set rows [expr {round([ord::dbu_to_microns [[$block getCoreArea] dy]] / 66.3)}]
foreach point [spare_points 7 $rows [expr {$lane_channel / 2 + $lane_halo}]] {
  lassign $point x y
  spare_cluster [format spare_%02d $index] $x $y
  incr index
}
eco_note "spare clusters $index"

# one inverter a bit of the version field beside its tie cells, inputs tied low
set ties [lsort [lmap inst [$block getInsts] {
  if {[string match $revision_ties [$inst getName]]} { $inst getName } else { continue }
}]]
if {[llength $ties] != 8} { error "eco: expected the 8 tie cells of the version field, found [llength $ties]" }
lassign [[eco_inst [lindex $ties 0]] getLocation] x y
set x [expr {[ord::dbu_to_microns $x]}]
set y [expr {[ord::dbu_to_microns $y] + 2 * $row_height}]
eco_add_cell spare_revision_tie $spare_tie $x $y
eco_add_net spare_revision_low
eco_connect spare_revision_tie L spare_revision_low
for {set bit 0} {$bit < 8} {incr bit} {
  eco_add_cell spare_revision_inv$bit INVx2_ASAP7_75t_R $x $y
  eco_tie_inputs spare_revision_inv$bit spare_revision_low
}

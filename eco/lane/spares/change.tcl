set eco_mode all_layer
set eco_base_layout flow
set eco_base {release 1.0, the full flow's routed lane}
set eco_reason {spare cells for later metal-only changes, as the spare-cell plan of the specification gives}

source [file join $flow_dir common spares.tcl]

# A grid of 10 by 6 over the core, less the points on the SRAMs and their halos, leaves two rows in the logic
# band between the SRAM rows, three columns at each end, and the points that fall in the pin channels.
set index 0
foreach point [spare_points 10 6 $sram_halo] {
  lassign $point x y
  spare_cluster [format spare_%02d $index] $x $y
  incr index
}
eco_note "spare clusters $index"

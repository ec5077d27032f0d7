source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set start_db $results/final.odb
set sdc $::env(SDC_FILE)
set views $::env(VIEWS_DIR)

# A timing view must not carry the driving cell of the top's own constraints, or every arc from an input
# would include it once more in the chip. The constraints are read without those lines.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
source [file join $flow_dir common load.tcl]
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# parasitics of this corner, one corner a session
file mkdir $views
read_spef $::env(VIEW_SPEF)
set tag [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -corner $corner -library_name ${design}_$tag $views/${design}_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

set_thread_count $threads

if {![info exists corners]} { set corners {slow fast} }
define_corners {*}$corners
foreach library_corner $corners {
  foreach lib [set ${library_corner}_libs] { read_liberty -corner $library_corner $lib }
}

if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_verilog $netlist
  link_design $design
}

read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

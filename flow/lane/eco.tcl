source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]

# as the full flow's routing and finish
set route_adjustment 0.25
set eco_hold_margin 15
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

source [file join $flow_dir common eco.tcl]

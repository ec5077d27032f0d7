source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir lane setup.tcl]

# as the full flow's routing and finish
set route_adjustment 0.25
# Hold floor and setup floor on the extracted wires. The floor is 5 ps, the hold that sign-off asks at the fast
# corner, less the most optimistic error of the flow's extraction against sign-off's on the same endpoints
# (-3.2 ps on the first layout of release 1.4); the setup floor is the lane's 60 ps at sign-off and 5 more.
set eco_hold_margin 9
set eco_setup_margin 65
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

source [file join $flow_dir common eco.tcl]

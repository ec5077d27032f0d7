source [file join [file dirname [info script]] .. common settings.tcl]
source [file join $flow_dir top setup.tcl]

# as the full flow's routing and finish
set eco_hold_margin $routed_hold_margin
set eco_setup_margin $routed_setup_margin
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

source [file join $flow_dir common eco.tcl]

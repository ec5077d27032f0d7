set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# views
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(SC_LEF)
set macro_lefs $::env(ADDITIONAL_LEFS)
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
set typical_libs [expr {[info exists ::env(TYPICAL_LIB_FILES)] ? $::env(TYPICAL_LIB_FILES) : {}}]

# rows
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Taps: no cell may sit more than 30 um from a tap along either well. Taps stand 50 um apart in each row
# and half that apart from row to row, so each well has one within 25 um, and rows get no end caps.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan flops: each plain flop and its scan twin, which has the same QN output
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# power grid
set rail_width 0.018
set rail_pitch 0.540

# placement and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The constraints as the repairs read them on the parasitics at hand: read again, so that the port budgets
# count from the register nearest the mean clock arrival on these parasitics, as sign-off counts on its
# extracted wires; scan_en free, so that the shift paths are repaired beside the functional ones; and where
# there is a ring_clk, scan_en's paths into it bounded by the 10 ns of the shift mode, the only one with them.
proc read_repair_constraints {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  if {[llength [get_clocks -quiet ring_clk]]} {
    set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
  }
}

# Options of the layout tool's own for hold repair, which its hooks give (none in plain OpenROAD). The hooks
# file is named by LAYOUT_HOOKS.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

set eco_mode metal_only
set eco_base_layout release
set eco_base {release 1.1}
set eco_reason {bad input for the base-layer comparison: it adds a cell and moves another, yet claims to be metal-only}

lassign [[eco_inst spare_00_inv0] getLocation] x y
eco_move spare_00_inv0 [expr {[ord::dbu_to_microns $x] + 1.08}] [ord::dbu_to_microns $y]
eco_add_cell bad_extra_buffer BUFx2_ASAP7_75t_R [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
eco_tie_inputs bad_extra_buffer spare_00_low

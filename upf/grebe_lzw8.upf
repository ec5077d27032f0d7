upf_version 2.1
set_design_top grebe_lzw8

# supply ports and nets
create_supply_port VDD
create_supply_port VDD_LZ
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_LZ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_LZ -ports VDD_LZ
connect_supply_net VSS -ports VSS

# always-on top
create_power_domain PD_TOP -include_scope
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

# lanes on the switched rail, one domain each so that each has its own isolation control
create_power_domain PD_LANE0 -elements {g_lane[0].u_lane}
set_domain_supply_net PD_LANE0 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE1 -elements {g_lane[1].u_lane}
set_domain_supply_net PD_LANE1 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE2 -elements {g_lane[2].u_lane}
set_domain_supply_net PD_LANE2 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE3 -elements {g_lane[3].u_lane}
set_domain_supply_net PD_LANE3 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE4 -elements {g_lane[4].u_lane}
set_domain_supply_net PD_LANE4 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE5 -elements {g_lane[5].u_lane}
set_domain_supply_net PD_LANE5 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE6 -elements {g_lane[6].u_lane}
set_domain_supply_net PD_LANE6 -primary_power_net VDD_LZ -primary_ground_net VSS
create_power_domain PD_LANE7 -elements {g_lane[7].u_lane}
set_domain_supply_net PD_LANE7 -primary_power_net VDD_LZ -primary_ground_net VSS

# isolation
# The clamps are kit AND cells instantiated in grebe_clamp beside the lane column, on VDD, and each
# strategy describes cells that are already there. The enable is high while the lane is released or
# scan_mode is set. Every AND2 of the three threshold flavours is named, because repair may resize a
# clamp gate or change its flavour.
set clamp_cells {
  AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
  AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
  AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL
}

# in_ready passes the west clamp, whose enable register is its own. Its strategy names the port, which
# takes precedence over the east strategy of the domain.
set_isolation ISO_LANE0_EAST -domain PD_LANE0 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE0_EAST -domain PD_LANE0 \
  -isolation_signal {g_lane[0].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE0_EAST -domain PD_LANE0 -lib_cells $clamp_cells
set_isolation ISO_LANE0_WEST -domain PD_LANE0 -elements {g_lane[0].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE0_WEST -domain PD_LANE0 \
  -isolation_signal {g_lane[0].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE0_WEST -domain PD_LANE0 -lib_cells $clamp_cells
set_isolation ISO_LANE1_EAST -domain PD_LANE1 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE1_EAST -domain PD_LANE1 \
  -isolation_signal {g_lane[1].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE1_EAST -domain PD_LANE1 -lib_cells $clamp_cells
set_isolation ISO_LANE1_WEST -domain PD_LANE1 -elements {g_lane[1].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE1_WEST -domain PD_LANE1 \
  -isolation_signal {g_lane[1].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE1_WEST -domain PD_LANE1 -lib_cells $clamp_cells
set_isolation ISO_LANE2_EAST -domain PD_LANE2 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE2_EAST -domain PD_LANE2 \
  -isolation_signal {g_lane[2].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE2_EAST -domain PD_LANE2 -lib_cells $clamp_cells
set_isolation ISO_LANE2_WEST -domain PD_LANE2 -elements {g_lane[2].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE2_WEST -domain PD_LANE2 \
  -isolation_signal {g_lane[2].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE2_WEST -domain PD_LANE2 -lib_cells $clamp_cells
set_isolation ISO_LANE3_EAST -domain PD_LANE3 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE3_EAST -domain PD_LANE3 \
  -isolation_signal {g_lane[3].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE3_EAST -domain PD_LANE3 -lib_cells $clamp_cells
set_isolation ISO_LANE3_WEST -domain PD_LANE3 -elements {g_lane[3].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE3_WEST -domain PD_LANE3 \
  -isolation_signal {g_lane[3].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE3_WEST -domain PD_LANE3 -lib_cells $clamp_cells
set_isolation ISO_LANE4_EAST -domain PD_LANE4 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE4_EAST -domain PD_LANE4 \
  -isolation_signal {g_lane[4].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE4_EAST -domain PD_LANE4 -lib_cells $clamp_cells
set_isolation ISO_LANE4_WEST -domain PD_LANE4 -elements {g_lane[4].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE4_WEST -domain PD_LANE4 \
  -isolation_signal {g_lane[4].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE4_WEST -domain PD_LANE4 -lib_cells $clamp_cells
set_isolation ISO_LANE5_EAST -domain PD_LANE5 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE5_EAST -domain PD_LANE5 \
  -isolation_signal {g_lane[5].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE5_EAST -domain PD_LANE5 -lib_cells $clamp_cells
set_isolation ISO_LANE5_WEST -domain PD_LANE5 -elements {g_lane[5].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE5_WEST -domain PD_LANE5 \
  -isolation_signal {g_lane[5].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE5_WEST -domain PD_LANE5 -lib_cells $clamp_cells
set_isolation ISO_LANE6_EAST -domain PD_LANE6 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE6_EAST -domain PD_LANE6 \
  -isolation_signal {g_lane[6].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE6_EAST -domain PD_LANE6 -lib_cells $clamp_cells
set_isolation ISO_LANE6_WEST -domain PD_LANE6 -elements {g_lane[6].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE6_WEST -domain PD_LANE6 \
  -isolation_signal {g_lane[6].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE6_WEST -domain PD_LANE6 -lib_cells $clamp_cells
set_isolation ISO_LANE7_EAST -domain PD_LANE7 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE7_EAST -domain PD_LANE7 \
  -isolation_signal {g_lane[7].u_east_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE7_EAST -domain PD_LANE7 -lib_cells $clamp_cells
set_isolation ISO_LANE7_WEST -domain PD_LANE7 -elements {g_lane[7].u_lane/in_ready} -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE7_WEST -domain PD_LANE7 \
  -isolation_signal {g_lane[7].u_west_clamp/enable} -isolation_sense low -location parent
map_isolation_cell ISO_LANE7_WEST -domain PD_LANE7 -lib_cells $clamp_cells

# supply states
add_port_state VDD -state {ON 0.7}
add_port_state VDD_LZ -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}

# domain states
add_power_state PD_TOP.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state PD_TOP -state {ON -logic_expr {PD_TOP.primary == ON}}
add_power_state PD_LANE0.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE0 -state {ON -logic_expr {PD_LANE0.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE0.primary == OFF}}
add_power_state PD_LANE1.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE1 -state {ON -logic_expr {PD_LANE1.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE1.primary == OFF}}
add_power_state PD_LANE2.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE2 -state {ON -logic_expr {PD_LANE2.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE2.primary == OFF}}
add_power_state PD_LANE3.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE3 -state {ON -logic_expr {PD_LANE3.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE3.primary == OFF}}
add_power_state PD_LANE4.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE4 -state {ON -logic_expr {PD_LANE4.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE4.primary == OFF}}
add_power_state PD_LANE5.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE5 -state {ON -logic_expr {PD_LANE5.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE5.primary == OFF}}
add_power_state PD_LANE6.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE6 -state {ON -logic_expr {PD_LANE6.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE6.primary == OFF}}
add_power_state PD_LANE7.primary \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_LANE7 -state {ON -logic_expr {PD_LANE7.primary == ON}} \
  -state {OFF -logic_expr {PD_LANE7.primary == OFF}}

# The lanes share VDD_LZ and are switched off and on together, while VDD never falls. scan_mode must
# stay low in LANES_OFF, because it opens every clamp.
create_pst grebe_lzw8_pst -supplies {VDD VDD_LZ VSS}
add_pst_state RUN -pst grebe_lzw8_pst -state {ON ON GND}
add_pst_state LANES_OFF -pst grebe_lzw8_pst -state {ON OFF GND}

upf_version 2.1
set_design_top grebe_lzw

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

# isolation
# The clamps are kit AND cells instantiated in grebe_clamp beside the lane column, on VDD. Each
# strategy describes those cells: the enable is high while the lane is released or scan_mode is set.
set_isolation ISO_LANE0 -domain PD_LANE0 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE0 -domain PD_LANE0 \
  -isolation_signal g_lane[0].u_east_clamp/enable -isolation_sense low -location parent
map_isolation_cell ISO_LANE0 -domain PD_LANE0 -lib_cells AND2x2_ASAP7_75t_R
set_isolation ISO_LANE1 -domain PD_LANE1 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE1 -domain PD_LANE1 \
  -isolation_signal g_lane[1].u_east_clamp/enable -isolation_sense low -location parent
map_isolation_cell ISO_LANE1 -domain PD_LANE1 -lib_cells AND2x2_ASAP7_75t_R
set_isolation ISO_LANE2 -domain PD_LANE2 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE2 -domain PD_LANE2 \
  -isolation_signal g_lane[2].u_east_clamp/enable -isolation_sense low -location parent
map_isolation_cell ISO_LANE2 -domain PD_LANE2 -lib_cells AND2x2_ASAP7_75t_R
set_isolation ISO_LANE3 -domain PD_LANE3 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE3 -domain PD_LANE3 \
  -isolation_signal g_lane[3].u_east_clamp/enable -isolation_sense low -location parent
map_isolation_cell ISO_LANE3 -domain PD_LANE3 -lib_cells AND2x2_ASAP7_75t_R
set_isolation ISO_LANE4 -domain PD_LANE4 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE4 -domain PD_LANE4 \
  -isolation_signal g_lane[4].u_east_clamp/enable -isolation_sense low -location parent
map_isolation_cell ISO_LANE4 -domain PD_LANE4 -lib_cells AND2x2_ASAP7_75t_R
set_isolation ISO_LANE5 -domain PD_LANE5 -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS -location parent
set_isolation_control ISO_LANE5 -domain PD_LANE5 \
  -isolation_signal g_lane[5].u_east_clamp/enable -isolation_sense low -location parent
map_isolation_cell ISO_LANE5 -domain PD_LANE5 -lib_cells AND2x2_ASAP7_75t_R

# power states
add_port_state VDD -state {ON 0.7}
add_port_state VDD_LZ -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst grebe_lzw_pst -supplies {VDD VDD_LZ VSS}
add_pst_state RUN -pst grebe_lzw_pst -state {ON ON GND}
add_pst_state LANES_OFF -pst grebe_lzw_pst -state {ON OFF GND}

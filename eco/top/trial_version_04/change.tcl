set eco_mode metal_only
set eco_base_layout release
set eco_base {release 1.1}
set eco_reason {trial, not released: the version field set to 0x03 in metal alone}

# Bit 0 goes from 0 to 1: the bit's loads move to the first spare inverter beside the ties, whose input
# the bit's own tie cell then drives.
set tie [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_revision\.g_bit\\?\[0\\?\]\.}]
set bit_net [eco_net_of $tie L]
eco_add_net eco_version_bit0
eco_note "loads moved from $bit_net: [eco_move_loads $bit_net eco_version_bit0]"
eco_connect spare_revision_inv0 Y eco_version_bit0
eco_disconnect spare_revision_inv0 A
eco_connect spare_revision_inv0 A $bit_net

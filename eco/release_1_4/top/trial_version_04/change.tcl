set eco_mode metal_only
set eco_base_layout release
set eco_base {release 1.2}
set eco_reason {trial, not released: the version field set to 0x04 in metal alone}

# The version field goes from 0x03 to 0x04: bits 0 and 1 fall and bit 2 rises. The loads of each bit that
# changes move to that bit's spare inverter beside the ties, whose input the bit's own tie cell then drives.
set base 0x03
set target 0x04
set names [lmap inst [$block getInsts] {$inst getName}]
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [lsearch -inline -regexp $names [format {u_revision\.g_bit\\?\[%d\\?\]\.} $bit]]
  set high [expr {($base >> $bit) & 1}]
  set master [[[eco_inst $tie] getMaster] getName]
  if {![string match [expr {$high ? "TIEHI*" : "TIELO*"}] $master]} {
    error "eco: bit $bit of the version field is $master, where the base 0x03 needs [expr {$high ? "a high" : "a low"}] tie"
  }
  if {!((($base ^ $target) >> $bit) & 1)} continue
  set bit_net [eco_net_of $tie [expr {$high ? "H" : "L"}]]
  eco_add_net eco_version_bit$bit
  eco_note "bit $bit: loads moved from $bit_net: [eco_move_loads $bit_net eco_version_bit$bit]"
  eco_connect spare_revision_inv$bit Y eco_version_bit$bit
  eco_disconnect spare_revision_inv$bit A
  eco_connect spare_revision_inv$bit A $bit_net
}

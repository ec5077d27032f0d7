set eco_mode metal_only
set eco_base_layout release
set eco_base {release 1.2}
set eco_reason {trial, not released: ID bit 10 reads 1 once a write frame has left the node since the ring's reset}

# The flag is a spare flop with the OAI21 of its cluster before it: D = !((flag | ring_out_write) &
# ring_rst_n), so the flop holds the flag inverted and QN gives it. The cluster is the one nearest the version
# field's tie cells, its flop joins the nearest ring_clk leaf, and the loads of version bit 2 (ID bit 10), the
# lowest that reads 0 in the base's 0x03, take QN in place of the tie.
set tie [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_revision\.g_bit\\?\[2\\?\]\.}]
if {![string match TIELO* [[[eco_inst $tie] getMaster] getName]]} { error "eco: version bit 2 is not a low tie" }
lassign [[eco_inst $tie] getLocation] tie_x tie_y
set cluster ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_flop0$} [$inst getName] -> name]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
  if {$cluster eq "" || $distance < $best} {
    set cluster $name
    set best $distance
  }
}
if {$cluster eq ""} { error "eco: no spare flop" }
eco_note "cluster $cluster, [format %.1f [ord::dbu_to_microns $best]] um from the ties"

set flop ${cluster}_flop0
set gate ${cluster}_oai0
eco_add_net eco_write_seen
eco_add_net eco_write_seen_next
foreach pin {A1 A2 B} { eco_disconnect $gate $pin }
eco_disconnect $flop D
eco_disconnect $flop CLK
eco_clock_leaf $flop CLK ring_clk
eco_connect $flop QN eco_write_seen
eco_connect $gate A1 eco_write_seen
eco_connect $gate A2 ring_out_write
eco_connect $gate B ring_rst_n
eco_connect $gate Y eco_write_seen_next
eco_connect $flop D eco_write_seen_next
eco_note "loads moved from [eco_net_of $tie L]: [eco_move_loads [eco_net_of $tie L] eco_write_seen]"

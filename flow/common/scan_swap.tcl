# Each plain flop becomes its scan twin under the same name, nets and region. SI stays open until the chains
# are stitched by location after global placement.
proc swap_scan_flops {twins enable_port} {
  set db [ord::get_db]
  set block [[$db getChip] getBlock]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach {plain scan} $twins {
    set plain_master [$db findMaster $plain]
    set scan_master [$db findMaster $scan]
    if {$plain_master eq "NULL" || $scan_master eq "NULL"} { error "scan swap: no master $plain or $scan" }
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $plain_master} continue
      set name [$inst getName]
      set group [$inst getGroup]
      set nets {}
      foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
      }
      [$twin findITerm SE] connect $enable
      if {$group ne "NULL"} { $group addInst $twin }
      incr count
    }
  }
  return $count
}

package gate_supply_pkg;
  // VDD_LZ of every lane, switched by the bench
  logic vdd_lz = 1'b1;
endpackage

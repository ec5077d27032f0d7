module grebe_tb_clock_gate_check (
  input logic gated_clk,
  input logic clk,
  input logic ring_clk
);
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;

  always @(posedge gated_clk) begin
    if (clk !== 1'b1 && ring_clk !== 1'b1) begin
      fail($sformatf("gated clock at %m rose while clk and ring_clk were low"));
    end
  end

endmodule

// The check is bound to the kit's clock gate cell and not to a module of the design, because sign-off's mutant
// runs flatten the RTL and keep only the cell instances.
bind ICGx1_ASAP7_75t_R grebe_tb_clock_gate_check u_clock_gate_check (
  .gated_clk (GCLK),
  .clk       (grebe_lzw_tb.clk),
  .ring_clk  (grebe_lzw_tb.ring_clk)
);

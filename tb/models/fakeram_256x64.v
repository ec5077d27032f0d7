module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  // a write replaces the whole row and returns the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // output is not held while disabled: scramble it so that a design relying on it fails
      rd_out <= {rd_out[0] ^ rd_out[63], rd_out[63:1]} ^ 64'hA5C3_96E1_5A3C_691E;
    end
  end

endmodule

// SRAM model with read data bit 5 stuck at 1 in one macro (lane 2, table t2, bank 1: SRAM 9 of BIST_FAIL_2)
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
  reg [63:0] stuck;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    stuck = (contains(path, "g_lane[2]") && contains(path, "g_bank[1].u_t2")) ? 64'h20 : 64'h0;
    if (stuck != 0) begin
      $display("stuck bit 5 at %s", path);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | stuck;
    end else begin
      rd_out <= {rd_out[0] ^ rd_out[63], rd_out[63:1]} ^ 64'hA5C3_96E1_5A3C_691E;
    end
  end

endmodule

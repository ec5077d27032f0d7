module lzw_bucket_compare
  import lzw_pkg::*;
#(
  parameter int CHECK_BITS = 10
) (
  input  logic [ROW_BITS-1:0]      row,
  input  logic [CHECK_BITS-1:0]    check,
  input  logic [1:0]               bypass_override,
  input  logic [1:0]               bypass_match,
  input  logic [1:0][11:0]         bypass_code,
  input  logic [CHECK_BITS+11:0]   bypass_way0,
  output logic [1:0]               way_match,
  output logic [1:0][11:0]         way_code,
  output logic [CHECK_BITS+11:0]   way0
);

  localparam int DATA_BITS = CHECK_BITS + CODE_BITS;

  // a queued or in-flight way replaces the stale row contents of that way
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (bypass_override[w]) begin
        way_match[w] = bypass_match[w];
        way_code[w] = bypass_code[w];
      end else begin
        way_match[w] = row[WAY_BITS*w+CODE_BITS +: CHECK_BITS] == check;
        way_code[w] = row[WAY_BITS*w +: CODE_BITS];
      end
    end
  end

  assign way0 = bypass_override[0] ? bypass_way0 : row[DATA_BITS-1:0];

endmodule

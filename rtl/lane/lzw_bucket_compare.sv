module lzw_bucket_compare
  import lzw_pkg::*;
#(
  parameter int CHECK_BITS = 10
) (
  input  logic [ROW_BITS-1:0]      row,
  input  logic [1:0]               valid,
  input  logic [CHECK_BITS-1:0]    check,
  input  logic [1:0]               bypass_override,
  input  logic [1:0]               bypass_match,
  input  logic [1:0][11:0]         bypass_code,
  input  logic [CHECK_BITS+11:0]   bypass_way0,
  output logic                     hit,
  output logic [11:0]              code,
  output logic [CHECK_BITS+11:0]   way0
);

  localparam int DATA_BITS = CHECK_BITS + CODE_BITS;

  logic [1:0]       way_hit;
  logic [1:0][11:0] way_code;

  // a queued or in-flight way replaces the stale row contents of that way
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (bypass_override[w]) begin
        way_hit[w] = valid[w] & bypass_match[w];
        way_code[w] = bypass_code[w];
      end else begin
        way_hit[w] = valid[w] & (row[WAY_BITS*w+CODE_BITS +: CHECK_BITS] == check);
        way_code[w] = row[WAY_BITS*w +: CODE_BITS];
      end
    end
  end

  // way 0 first, since a key can sit in both ways after drops
  assign hit = way_hit[0] | way_hit[1];
  assign code = way_hit[0] ? way_code[0] : way_code[1];
  assign way0 = bypass_override[0] ? bypass_way0 : row[DATA_BITS-1:0];

endmodule

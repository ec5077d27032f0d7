module lzw_engine
  import lzw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tokens
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [7:0]   tok_b0,
  input  logic [7:0]   tok_b1,
  input  logic [1:0]   tok_nbytes,
  input  logic         tok_first,
  input  logic         tok_last,

  // code chunks
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [CHUNK_BITS-1:0]     chunk_bits,
  output logic [CHUNK_LEN_BITS-1:0] chunk_len,
  output logic         chunk_last,

  // memory test access
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [SRAMS*ROW_BITS-1:0] sram_rdata,

  output logic         engine_busy
);

  logic        step_a;
  logic        step_b;
  logic        step_start;
  logic        lookup_start;
  logic        lookup_pair;
  logic [9:0]  next_w_low;
  logic [7:0]  next_b0;
  logic [7:0]  next_b1;
  logic [1:0]  step_w_high;
  logic [11:0] step_parent;
  logic [7:0]  step_parent_last;
  logic [7:0]  step_b0;
  logic [7:0]  step_b1;
  logic        t1a_hit;
  logic [11:0] t1a_code;
  logic        t1b_hit;
  logic [11:0] t1b_code;
  logic        t2_hit;
  logic [11:0] t2_code;
  logic        restart;
  logic        primary_enable;
  logic        primary_from_result;
  logic        secondary_enable;
  logic [11:0] secondary_code;
  logic        pair_enable;
  logic        pair_from_parent;
  logic [11:0] entry_code;

  lzw_resolve u_resolve (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_b0              (tok_b0),
    .tok_b1              (tok_b1),
    .tok_nbytes          (tok_nbytes),
    .tok_first           (tok_first),
    .tok_last            (tok_last),
    .chunk_valid         (chunk_valid),
    .chunk_ready         (chunk_ready),
    .chunk_bits          (chunk_bits),
    .chunk_len           (chunk_len),
    .chunk_last          (chunk_last),
    .engine_busy         (engine_busy),
    .step_a              (step_a),
    .step_b              (step_b),
    .step_start          (step_start),
    .lookup_start        (lookup_start),
    .lookup_pair         (lookup_pair),
    .next_w_low          (next_w_low),
    .next_b0             (next_b0),
    .next_b1             (next_b1),
    .step_w_high         (step_w_high),
    .step_parent         (step_parent),
    .step_parent_last    (step_parent_last),
    .step_b0             (step_b0),
    .step_b1             (step_b1),
    .t1a_hit             (t1a_hit),
    .t1a_code            (t1a_code),
    .t1b_hit             (t1b_hit),
    .t1b_code            (t1b_code),
    .t2_hit              (t2_hit),
    .t2_code             (t2_code),
    .restart             (restart),
    .primary_enable      (primary_enable),
    .primary_from_result (primary_from_result),
    .secondary_enable    (secondary_enable),
    .secondary_code      (secondary_code),
    .pair_enable         (pair_enable),
    .pair_from_parent    (pair_from_parent),
    .entry_code          (entry_code)
  );

  lzw_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .step_a              (step_a),
    .step_b              (step_b),
    .step_start          (step_start),
    .lookup_start        (lookup_start),
    .lookup_pair         (lookup_pair),
    .next_w_low          (next_w_low),
    .next_b0             (next_b0),
    .next_b1             (next_b1),
    .step_w_high         (step_w_high),
    .step_parent         (step_parent),
    .step_parent_last    (step_parent_last),
    .step_b0             (step_b0),
    .step_b1             (step_b1),
    .t1a_hit             (t1a_hit),
    .t1a_code            (t1a_code),
    .t1b_hit             (t1b_hit),
    .t1b_code            (t1b_code),
    .t2_hit              (t2_hit),
    .t2_code             (t2_code),
    .restart             (restart),
    .primary_enable      (primary_enable),
    .primary_from_result (primary_from_result),
    .secondary_enable    (secondary_enable),
    .secondary_code      (secondary_code),
    .pair_enable         (pair_enable),
    .pair_from_parent    (pair_from_parent),
    .entry_code          (entry_code),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .sram_rdata          (sram_rdata)
  );

endmodule

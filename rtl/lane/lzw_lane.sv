module lzw_lane
  import lzw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  output logic         in_ready,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [7:0]   out_keep,
  output logic         out_last,
  input  logic         out_ready,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [11:0]  bist_fail,

  output logic         sts_busy,

  input  logic         scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic aligner_busy;
  logic engine_busy;
  logic packer_busy;
  logic bist_active;
  logic bist_take;

  // A start is taken only from an idle lane, and input stops from that edge on.
  assign bist_take = bist_start && !sts_busy;

  // tokens
  logic       tok_valid;
  logic       tok_ready;
  logic [7:0] tok_b0;
  logic [7:0] tok_b1;
  logic [1:0] tok_nbytes;
  logic       tok_first;
  logic       tok_last;

  lzw_aligner u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .in_block   (bist_active || bist_take),
    .tok_valid  (tok_valid),
    .tok_ready  (tok_ready),
    .tok_b0     (tok_b0),
    .tok_b1     (tok_b1),
    .tok_nbytes (tok_nbytes),
    .tok_first  (tok_first),
    .tok_last   (tok_last),
    .busy       (aligner_busy)
  );

  // code chunks and SRAM test access
  logic                      chunk_valid;
  logic                      chunk_ready;
  logic [CHUNK_BITS-1:0]     chunk_bits;
  logic [CHUNK_LEN_BITS-1:0] chunk_len;
  logic                      chunk_last;
  logic                      bist_ce;
  logic                      bist_we;
  logic [7:0]                bist_addr;
  logic [ROW_BITS-1:0]       bist_wdata;
  logic [SRAMS*ROW_BITS-1:0] sram_rdata;

  lzw_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_b0      (tok_b0),
    .tok_b1      (tok_b1),
    .tok_nbytes  (tok_nbytes),
    .tok_first   (tok_first),
    .tok_last    (tok_last),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_bits  (chunk_bits),
    .chunk_len   (chunk_len),
    .chunk_last  (chunk_last),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .sram_rdata  (sram_rdata),
    .engine_busy (engine_busy)
  );

  lzw_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_bits  (chunk_bits),
    .chunk_len   (chunk_len),
    .chunk_last  (chunk_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_last    (out_last),
    .busy        (packer_busy)
  );

  lzw_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (bist_take),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .sram_rdata  (sram_rdata)
  );

  assign sts_busy = aligner_busy || engine_busy || packer_busy || bist_active;

  assign scan_out = '0;

endmodule

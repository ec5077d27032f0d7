// Stands in for the lane on the switched rail. While VDD_LZ is off every output is unknown and the lane's own
// inputs are unknown too, so its state is lost and must be rebuilt by the reset after power-up.
module lzw_lane (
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
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
  import gate_supply_pkg::*;

  logic         core_in_ready;
  logic         core_out_valid;
  logic [63:0]  core_out_data;
  logic [7:0]   core_out_keep;
  logic         core_out_last;
  logic         core_bist_done;
  logic [11:0]  core_bist_fail;
  logic         core_sts_busy;
  logic [3:0]   core_scan_out;

  lzw_lane_core u_core (
    .clk        (clk),
    .rst_n      (vdd_lz ? rst_n : 1'bx),
    .in_valid   (vdd_lz ? in_valid : 1'bx),
    .in_data    (vdd_lz ? in_data : 'x),
    .in_keep    (vdd_lz ? in_keep : 'x),
    .in_last    (vdd_lz ? in_last : 1'bx),
    .in_ready   (core_in_ready),
    .out_valid  (core_out_valid),
    .out_data   (core_out_data),
    .out_keep   (core_out_keep),
    .out_last   (core_out_last),
    .out_ready  (vdd_lz ? out_ready : 1'bx),
    .bist_start (vdd_lz ? bist_start : 1'bx),
    .bist_done  (core_bist_done),
    .bist_fail  (core_bist_fail),
    .sts_busy   (core_sts_busy),
    .scan_en    (vdd_lz ? scan_en : 1'bx),
    .scan_in    (vdd_lz ? scan_in : 'x),
    .scan_out   (core_scan_out)
  );

  assign in_ready = vdd_lz ? core_in_ready : 1'bx;
  assign out_valid = vdd_lz ? core_out_valid : 1'bx;
  assign out_data = vdd_lz ? core_out_data : 'x;
  assign out_keep = vdd_lz ? core_out_keep : 'x;
  assign out_last = vdd_lz ? core_out_last : 1'bx;
  assign bist_done = vdd_lz ? core_bist_done : 1'bx;
  assign bist_fail = vdd_lz ? core_bist_fail : 'x;
  assign sts_busy = vdd_lz ? core_sts_busy : 1'bx;
  assign scan_out = vdd_lz ? core_scan_out : 'x;

endmodule

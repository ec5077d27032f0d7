module scan_flush_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 0;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         done;
  logic [63:0]  out_data;
  logic [7:0]   out_keep;
  logic [11:0]  bist_fail;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic         bist_done;
  logic         sts_busy;

  // shift at 100 MHz
  always #5 clk = ~clk;

  lzw_lane dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .in_valid   (1'b0),
    .in_data    (128'd0),
    .in_keep    (16'd0),
    .in_last    (1'b0),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_ready  (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .sts_busy   (sts_busy),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  gate_scan_shifter #(
    .CHAINS (4)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    #20;
    $finish;
  end

endmodule

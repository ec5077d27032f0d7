module grebe_lane_control (
  input  logic clk,
  input  logic rst_n,
  input  logic isolation_off,
  input  logic lane_run,
  input  logic scan_mode,
  output logic lane_rst_n,
  output logic clamp_enable
);

  logic [3:0] hold_count;
  logic       hold_done;
  logic       clamp_open;

  assign hold_done = hold_count == 4'd15;

  // hold after isolation is released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!isolation_off) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // the clamp opens and the lane leaves reset on the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_open <= 1'b0;
      lane_rst_n <= 1'b0;
    end else begin
      clamp_open <= isolation_off && hold_done;
      lane_rst_n <= isolation_off && hold_done && lane_run;
    end
  end

  // scan_mode is static during test and must never close a clamp, or the lane chains could not be flushed
  assign clamp_enable = clamp_open || scan_mode;

endmodule

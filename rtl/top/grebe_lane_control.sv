module grebe_lane_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_isolation_off,
  input  logic ring_lane_run,
  output logic lane_release,
  output logic clamp_release,
  output logic lane_rst_n
);

  logic       control_rst_n;
  logic       isolation_off;
  logic       lane_run;
  logic [3:0] hold_count;
  logic       hold_done;

  always_ff @(posedge clk) begin
    control_rst_n <= rst_n;
  end

  // the lane's ISOLATE and LANE_RESET bits cross into clk beside the lane
  lzw_sync u_isolation_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (ring_isolation_off),
    .q     (isolation_off)
  );

  lzw_sync u_run_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (ring_lane_run),
    .q     (lane_run)
  );

  assign hold_done = hold_count == 4'd15;

  // hold after isolation is released
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      hold_count <= '0;
    end else if (!isolation_off) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // Next state of every copy of the lane's reset and clamp enable. The clamps, the distributor, the
  // collector and the BIST control register these themselves, so that each copy sits with its own loads.
  assign clamp_release = control_rst_n && isolation_off && hold_done;
  assign lane_release = clamp_release && lane_run;

  // the clamps open and the lane leaves reset on the same edge, and lane_release is low in reset
  always_ff @(posedge clk) begin
    lane_rst_n <= lane_release;
  end

endmodule

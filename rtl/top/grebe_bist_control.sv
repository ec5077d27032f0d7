module grebe_bist_control #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_LANES-1:0]       started,

  input  logic [NUM_LANES-1:0]       lane_release,
  input  logic [NUM_LANES-1:0]       lane_bist_done,
  input  logic [NUM_LANES-1:0][11:0] lane_bist_fail,

  output logic [NUM_LANES-1:0]       finish,
  output logic [NUM_LANES-1:0]       running,
  output logic [NUM_LANES-1:0]       complete,
  output logic [NUM_LANES-1:0][11:0] fail
);

  localparam logic [2:0] DONE_GUARD = 3'd7;

  logic                       control_rst_n;
  logic [NUM_LANES-1:0]       lane_active;
  logic [NUM_LANES-1:0]       lane_run;
  logic [NUM_LANES-1:0]       done_seen;
  logic [NUM_LANES-1:0][11:0] fail_seen;

  always_ff @(posedge clk) begin
    control_rst_n <= rst_n;
  end

  // lane_run follows the lane's rst_n one cycle late, and the lane's BIST outputs arrive registered from
  // the east strip and are registered again
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      lane_active <= '0;
      lane_run <= '0;
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      lane_active <= lane_release;
      lane_run <= lane_active;
      done_seen <= lane_bist_done;
      fail_seen <= lane_bist_fail;
    end
  end

  // The distributor judges each start and blocks the lane's beats. The run's state here follows its
  // registered start, and bist_done still shows the previous run until the start has reached the lane.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [2:0] guard;

    assign finish[lane] = running[lane] && guard == '0 && done_seen[lane];

    always_ff @(posedge clk) begin
      if (!control_rst_n) begin
        running[lane] <= 1'b0;
        guard <= '0;
        complete[lane] <= 1'b0;
        fail[lane] <= '0;
      end else if (!lane_run[lane]) begin
        running[lane] <= 1'b0;
        guard <= '0;
        complete[lane] <= 1'b0;
        fail[lane] <= '0;
      end else if (started[lane]) begin
        running[lane] <= 1'b1;
        guard <= DONE_GUARD;
        complete[lane] <= 1'b0;
        fail[lane] <= '0;
      end else if (running[lane] && guard != '0) begin
        guard <= guard - 3'd1;
      end else if (finish[lane]) begin
        running[lane] <= 1'b0;
        complete[lane] <= 1'b1;
        fail[lane] <= fail_seen[lane];
      end
    end
  end

endmodule

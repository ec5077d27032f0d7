module grebe_bist_control #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_LANES-1:0]       start_request,
  input  logic [NUM_LANES-1:0]       refused_clear,

  input  logic [NUM_LANES-1:0]       lane_rst_n,
  input  logic [NUM_LANES-1:0]       lane_quiet,
  input  logic [NUM_LANES-1:0]       lane_busy,
  input  logic [NUM_LANES-1:0]       lane_bist_done,
  input  logic [NUM_LANES-1:0][11:0] lane_bist_fail,

  output logic [NUM_LANES-1:0]       bist_start,
  output logic [NUM_LANES-1:0]       running,
  output logic [NUM_LANES-1:0]       complete,
  output logic [NUM_LANES-1:0]       refused,
  output logic [NUM_LANES-1:0][11:0] fail,
  output logic [NUM_LANES-1:0]       busy
);

  localparam logic [2:0] DONE_GUARD = 3'd7;

  logic [NUM_LANES-1:0]       lane_run;
  logic [NUM_LANES-1:0]       done_seen;
  logic [NUM_LANES-1:0][11:0] fail_seen;

  // lane outputs arrive through the clamps from the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_run <= '0;
      busy <= '0;
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      lane_run <= lane_rst_n;
      busy <= lane_busy;
      done_seen <= lane_bist_done;
      fail_seen <= lane_bist_fail;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic       honour;
    logic [2:0] guard;

    assign honour = start_request[lane] && lane_run[lane] && lane_quiet[lane] && !busy[lane] && !running[lane];

    // bist_done still shows the previous run until the start has reached the lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_start[lane] <= 1'b0;
        running[lane] <= 1'b0;
        guard <= '0;
        complete[lane] <= 1'b0;
        fail[lane] <= '0;
      end else begin
        bist_start[lane] <= honour;
        if (!lane_run[lane]) begin
          running[lane] <= 1'b0;
          guard <= '0;
        end else if (honour) begin
          running[lane] <= 1'b1;
          guard <= DONE_GUARD;
          complete[lane] <= 1'b0;
          fail[lane] <= '0;
        end else if (running[lane] && guard != '0) begin
          guard <= guard - 3'd1;
        end else if (running[lane] && done_seen[lane]) begin
          running[lane] <= 1'b0;
          complete[lane] <= 1'b1;
          fail[lane] <= fail_seen[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refused[lane] <= 1'b0;
      end else begin
        refused[lane] <= (refused[lane] && !refused_clear[lane]) || (start_request[lane] && !honour);
      end
    end
  end

endmodule

module grebe_bist_control #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_LANES-1:0]       start_request,
  input  logic [NUM_LANES-1:0]       refused_clear,

  input  logic [NUM_LANES-1:0]       lane_release,
  input  logic [NUM_LANES-1:0]       lane_quiet,
  input  logic [NUM_LANES-1:0]       lane_busy,
  input  logic [NUM_LANES-1:0]       lane_bist_done,
  input  logic [NUM_LANES-1:0][11:0] lane_bist_fail,

  output logic [NUM_LANES-1:0]       start_pulse,
  output logic [NUM_LANES-1:0]       running,
  output logic [NUM_LANES-1:0]       running_copy,
  output logic [NUM_LANES-1:0]       complete,
  output logic [NUM_LANES-1:0]       refused,
  output logic [NUM_LANES-1:0][11:0] fail
);

  localparam logic [2:0] DONE_GUARD = 3'd7;

  logic                       control_rst_n;
  logic [NUM_LANES-1:0]       lane_active;
  logic [NUM_LANES-1:0]       lane_run;
  logic [NUM_LANES-1:0]       busy;
  logic [NUM_LANES-1:0]       done_seen;
  logic [NUM_LANES-1:0][11:0] fail_seen;

  always_ff @(posedge clk) begin
    control_rst_n <= rst_n;
  end

  // lane_run follows the lane's rst_n one cycle late. The lane status arrives registered from the east
  // strip and is registered again here, so that no path from the east strip reaches the decision.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      lane_active <= '0;
      lane_run <= '0;
      busy <= '0;
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      lane_active <= lane_release;
      lane_run <= lane_active;
      busy <= lane_busy;
      done_seen <= lane_bist_done;
      fail_seen <= lane_bist_fail;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic       honour;
    logic       running_next;
    logic [2:0] guard;

    assign honour = start_request[lane] && lane_run[lane] && lane_quiet[lane] && !busy[lane] && !running[lane];

    // next state of running and of its twin at the distributor
    always_comb begin
      running_next = running[lane];
      if (!lane_run[lane]) begin
        running_next = 1'b0;
      end else if (honour) begin
        running_next = 1'b1;
      end else if (running[lane] && guard == '0 && done_seen[lane]) begin
        running_next = 1'b0;
      end
    end

    // bist_done still shows the previous run until the start has reached the lane
    always_ff @(posedge clk) begin
      if (!control_rst_n) begin
        start_pulse[lane] <= 1'b0;
        running[lane] <= 1'b0;
        running_copy[lane] <= 1'b0;
        guard <= '0;
        complete[lane] <= 1'b0;
        fail[lane] <= '0;
      end else begin
        start_pulse[lane] <= honour;
        running[lane] <= running_next;
        running_copy[lane] <= running_next;
        if (!lane_run[lane]) begin
          guard <= '0;
        end else if (honour) begin
          guard <= DONE_GUARD;
          complete[lane] <= 1'b0;
          fail[lane] <= '0;
        end else if (running[lane] && guard != '0) begin
          guard <= guard - 3'd1;
        end else if (running[lane] && done_seen[lane]) begin
          complete[lane] <= 1'b1;
          fail[lane] <= fail_seen[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!control_rst_n) begin
        refused[lane] <= 1'b0;
      end else begin
        refused[lane] <= (refused[lane] && !refused_clear[lane]) || (start_request[lane] && !honour);
      end
    end
  end

endmodule

module grebe_distributor #(
  parameter int NUM_LANES = 8,
  parameter int STARTUP_CYCLES = 20
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pin_rst_n,

  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic [127:0]                s_axis_tdata,
  input  logic [15:0]                 s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic [3:0]                  s_axis_tid,

  input  logic [NUM_LANES-1:0]        lane_rst_n,
  input  logic [NUM_LANES-1:0]        bist_running,

  output logic [NUM_LANES-1:0]        lane_in_valid,
  input  logic [NUM_LANES-1:0]        lane_in_ready,
  output logic [NUM_LANES-1:0][127:0] lane_in_data,
  output logic [NUM_LANES-1:0][15:0]  lane_in_keep,
  output logic [NUM_LANES-1:0]        lane_in_last,

  output logic [NUM_LANES-1:0]        lane_quiet,
  output logic [NUM_LANES-1:0]        beats_held,
  output logic [NUM_LANES-1:0]        packet_open,
  input  logic [NUM_LANES-1:0]        dropped_clear,
  output logic [NUM_LANES-1:0]        dropped,
  input  logic                        bad_tid_clear,
  output logic [15:0]                 bad_tid_count
);

  localparam logic [2:0] QUIET_GUARD = 3'd7;

  logic         started;
  logic [4:0]   startup_count;

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic [3:0]   head_tid;

  logic         spare_valid;
  logic [127:0] spare_data;
  logic [15:0]  spare_keep;
  logic         spare_last;
  logic [3:0]   spare_tid;

  logic         accept;
  logic         head_load;
  logic         head_pop;
  logic         head_drop;
  logic         head_launch;
  logic         head_bad_tid;
  logic         spare_valid_next;

  logic [NUM_LANES-1:0] head_select;
  logic [NUM_LANES-1:0] spare_select;
  logic [NUM_LANES-1:0] lane_run;
  logic [NUM_LANES-1:0] blocked;
  logic [NUM_LANES-1:0] credit;
  logic [NUM_LANES-1:0] discard;
  logic [NUM_LANES-1:0] returned;
  logic [NUM_LANES-1:0] head_dropped;
  logic [NUM_LANES-1:0] trunk_dropped;

  logic [NUM_LANES-1:0] trunk_valid;
  logic [127:0]         trunk_data;
  logic [15:0]          trunk_keep;
  logic                 trunk_last;

  // s_axis_tready stays low after reset until released lanes have passed their isolation hold
  assign started = startup_count == 5'(STARTUP_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 5'd1;
    end
  end

  // input skid buffer at the west pins
  assign accept = s_axis_tvalid && s_axis_tready;
  assign head_load = !head_valid || head_pop;
  assign spare_valid_next = !head_load && (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= started && !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      head_keep <= '0;
      head_last <= 1'b0;
      head_tid <= '0;
    end else if (head_load) begin
      if (spare_valid) begin
        head_valid <= 1'b1;
        head_data <= spare_data;
        head_keep <= spare_keep;
        head_last <= spare_last;
        head_tid <= spare_tid;
      end else begin
        head_valid <= accept;
        head_data <= s_axis_tdata;
        head_keep <= s_axis_tkeep;
        head_last <= s_axis_tlast;
        head_tid <= s_axis_tid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
      spare_tid <= '0;
    end else begin
      spare_valid <= spare_valid_next;
      if (!head_load && accept) begin
        spare_data <= s_axis_tdata;
        spare_keep <= s_axis_tkeep;
        spare_last <= s_axis_tlast;
        spare_tid <= s_axis_tid;
      end
    end
  end

  // tid decode and the head decision
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      head_select[lane] = head_valid && head_tid == 4'(lane);
      spare_select[lane] = spare_valid && spare_tid == 4'(lane);
    end
  end

  assign head_bad_tid = head_valid && head_tid >= 4'(NUM_LANES);
  assign blocked = ~lane_run | bist_running | discard;
  assign head_drop = head_bad_tid || |(head_select & blocked);
  assign head_launch = |(head_select & ~blocked & credit);
  assign head_pop = head_drop || head_launch;
  assign head_dropped = head_drop ? head_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_run <= '0;
    end else begin
      lane_run <= lane_rst_n;
    end
  end

  // broadcast trunk, first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= '0;
      trunk_data <= '0;
      trunk_keep <= '0;
      trunk_last <= 1'b0;
    end else begin
      trunk_valid <= head_launch ? head_select : '0;
      trunk_data <= head_data;
      trunk_keep <= head_keep;
      trunk_last <= head_last;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic       take;
    logic       open;
    logic [2:0] guard;
    logic       port_valid;
    logic       port_pop;

    assign take = head_select[lane] && head_pop;

    // open packet and drain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open <= 1'b0;
        discard[lane] <= 1'b0;
      end else begin
        if (take) begin
          open <= !head_last;
        end
        if (take && head_last) begin
          discard[lane] <= 1'b0;
        end else if (take && head_drop) begin
          discard[lane] <= 1'b1;
        end else if (!lane_run[lane] && open) begin
          discard[lane] <= 1'b1;
        end
      end
    end

    // one credit, taken while a beat is on its way to the lane port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= 1'b1;
        guard <= '0;
      end else begin
        if (!lane_run[lane]) begin
          credit[lane] <= 1'b1;
        end else if (take && head_launch) begin
          credit[lane] <= 1'b0;
        end else if (returned[lane]) begin
          credit[lane] <= 1'b1;
        end
        if (returned[lane]) begin
          guard <= QUIET_GUARD;
        end else if (guard != '0) begin
          guard <= guard - 3'd1;
        end
      end
    end

    // broadcast trunk, second stage at the lane port
    assign port_pop = port_valid && lane_in_ready[lane] && lane_rst_n[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
        lane_in_data[lane] <= '0;
        lane_in_keep[lane] <= '0;
        lane_in_last[lane] <= 1'b0;
        returned[lane] <= 1'b0;
      end else begin
        if (!lane_rst_n[lane]) begin
          port_valid <= 1'b0;
        end else if (trunk_valid[lane]) begin
          port_valid <= 1'b1;
        end else if (port_pop) begin
          port_valid <= 1'b0;
        end
        if (trunk_valid[lane]) begin
          lane_in_data[lane] <= trunk_data;
          lane_in_keep[lane] <= trunk_keep;
          lane_in_last[lane] <= trunk_last;
        end
        returned[lane] <= port_pop;
      end
    end

    assign lane_in_valid[lane] = port_valid && lane_rst_n[lane];
    assign trunk_dropped[lane] = !lane_rst_n[lane] && (trunk_valid[lane] || port_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropped[lane] <= 1'b0;
      end else begin
        dropped[lane] <= (dropped[lane] && !dropped_clear[lane]) || head_dropped[lane] || trunk_dropped[lane];
      end
    end

    // the lane's sts_busy must rise within the guard after it takes a beat
    assign lane_quiet[lane] = credit[lane] && guard == '0 && !open && !head_select[lane] && !spare_select[lane];
    assign beats_held[lane] = !credit[lane] || head_select[lane] || spare_select[lane];
    assign packet_open[lane] = open;
  end

  // beats whose tid names no lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_tid_count <= '0;
    end else if (bad_tid_clear) begin
      bad_tid_count <= {15'd0, head_bad_tid};
    end else if (head_bad_tid && bad_tid_count != 16'hFFFF) begin
      bad_tid_count <= bad_tid_count + 16'd1;
    end
  end

endmodule

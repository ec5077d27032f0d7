module grebe_distributor #(
  parameter int NUM_LANES = 8,
  parameter int STARTUP_CYCLES = 20
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        core_rst_n,

  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic [127:0]                s_axis_tdata,
  input  logic [15:0]                 s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic [3:0]                  s_axis_tid,

  input  logic [NUM_LANES-1:0]        lane_release,
  input  logic [NUM_LANES-1:0]        lane_busy,
  input  logic [NUM_LANES-1:0]        bist_request,
  input  logic [NUM_LANES-1:0]        bist_finish,
  output logic [NUM_LANES-1:0]        bist_started,
  output logic [NUM_LANES-1:0]        bist_refused,

  output logic [NUM_LANES-1:0]        lane_in_valid,
  input  logic [NUM_LANES-1:0]        lane_in_ready,
  output logic [NUM_LANES-1:0][127:0] lane_in_data,
  output logic [NUM_LANES-1:0][15:0]  lane_in_keep,
  output logic [NUM_LANES-1:0]        lane_in_last,
  output logic [NUM_LANES-1:0]        lane_bist_start,

  output logic [NUM_LANES-1:0]        beats_held,
  output logic [NUM_LANES-1:0]        packet_open,
  output logic [NUM_LANES-1:0]        drop,
  output logic                        bad_tid
);

  localparam logic [2:0] QUIET_GUARD = 3'd7;

  // head_rst_n is two registers behind rst_n and s_axis_tready one more, so the count stops three short
  localparam logic [4:0] STARTUP_LAST = 5'(STARTUP_CYCLES - 3);

  logic                 head_rst_n;
  logic                 spare_rst_n;
  logic                 trunk_rst_n;
  logic [NUM_LANES-1:0] state_rst_n;
  logic [NUM_LANES-1:0] port_rst_n;

  logic         started;
  logic [4:0]   startup_count;

  logic         ready;
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_bad;

  logic         spare_valid;
  logic [127:0] spare_data;
  logic [15:0]  spare_keep;
  logic         spare_last;
  logic         spare_bad;

  logic         accept;
  logic         head_load;
  logic         head_pop;
  logic         head_drop;
  logic         input_bad;
  logic         spare_valid_next;
  logic         ready_next;

  logic [NUM_LANES-1:0] input_lane;
  logic [NUM_LANES-1:0] head_lane;
  logic [NUM_LANES-1:0] spare_lane;
  logic [NUM_LANES-1:0] spare_select;
  logic [NUM_LANES-1:0] head_run;
  logic [NUM_LANES-1:0] bist_running;
  logic [NUM_LANES-1:0] blocked;
  logic [NUM_LANES-1:0] launch;
  logic [NUM_LANES-1:0] credit;
  logic [NUM_LANES-1:0] discard;
  logic [NUM_LANES-1:0] returned;
  logic [NUM_LANES-1:0] head_dropped;
  logic [NUM_LANES-1:0] trunk_dropped;

  logic [NUM_LANES-1:0] trunk_valid;
  logic [127:0]         trunk_data;
  logic [15:0]          trunk_keep;
  logic                 trunk_last;

  // reset tree: rst_n sampled at the west pins, one copy for each group of loads
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    head_rst_n <= core_rst_n;
    spare_rst_n <= core_rst_n;
    trunk_rst_n <= core_rst_n;
    state_rst_n <= {NUM_LANES{core_rst_n}};
    port_rst_n <= {NUM_LANES{core_rst_n}};
  end

  // s_axis_tready stays low after reset until released lanes have passed their isolation hold
  assign started = startup_count == STARTUP_LAST;

  always_ff @(posedge clk) begin
    if (!head_rst_n) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 5'd1;
    end
  end

  // input skid buffer at the west pins
  assign accept = s_axis_tvalid && ready;
  assign head_load = !head_valid || head_pop;
  assign spare_valid_next = !head_load && (spare_valid || accept);
  assign ready_next = started && !spare_valid_next;

  // The port register drives s_axis_tready alone and its twin drives the buffer. Both see the port's
  // rst_n, so that no beat is taken at an edge that samples it low, and stay low until head_rst_n follows.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n || !head_rst_n) begin
      s_axis_tready <= 1'b0;
      ready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
      ready <= ready_next;
    end
  end

  // tid decode at the pins, held one-hot with the beat
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      input_lane[lane] = s_axis_tid == 4'(lane);
    end
  end

  assign input_bad = s_axis_tid >= 4'(NUM_LANES);

  always_ff @(posedge clk) begin
    if (!head_rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      head_keep <= '0;
      head_last <= 1'b0;
      head_lane <= '0;
      head_bad <= 1'b0;
    end else if (head_load) begin
      if (spare_valid) begin
        head_valid <= 1'b1;
        head_data <= spare_data;
        head_keep <= spare_keep;
        head_last <= spare_last;
        head_lane <= spare_lane;
        head_bad <= spare_bad;
      end else begin
        head_valid <= accept;
        head_data <= s_axis_tdata;
        head_keep <= s_axis_tkeep;
        head_last <= s_axis_tlast;
        head_lane <= accept ? input_lane : '0;
        head_bad <= accept && input_bad;
      end
    end
  end

  // the spare takes every beat while empty, so its load enable is a register and not the head decision
  always_ff @(posedge clk) begin
    if (!spare_rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
      spare_lane <= '0;
      spare_bad <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (!spare_valid) begin
        spare_data <= s_axis_tdata;
        spare_keep <= s_axis_tkeep;
        spare_last <= s_axis_tlast;
        spare_lane <= input_lane;
        spare_bad <= input_bad;
      end
    end
  end

  assign spare_select = spare_valid ? spare_lane : '0;

  // head decision
  assign blocked = ~head_run | bist_running | discard;
  assign launch = head_lane & ~blocked & credit;
  assign head_drop = head_bad || |(head_lane & blocked);
  assign head_pop = head_drop || |launch;
  assign head_dropped = head_lane & blocked;

  // broadcast trunk, first stage
  always_ff @(posedge clk) begin
    if (!trunk_rst_n) begin
      trunk_valid <= '0;
      trunk_data <= '0;
      trunk_keep <= '0;
      trunk_last <= 1'b0;
    end else begin
      trunk_valid <= launch;
      trunk_data <= head_data;
      trunk_keep <= head_keep;
      trunk_last <= head_last;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic       take;
    logic       open;
    logic [2:0] guard;
    logic       port_run;
    logic       port_valid;
    logic       port_valid_next;
    logic       port_pop;
    logic       quiet;
    logic       honour;
    logic       run_late;
    logic       busy;

    assign take = head_lane[lane] && (blocked[lane] || credit[lane]);

    // lane run copy, open packet and drain
    always_ff @(posedge clk) begin
      if (!state_rst_n[lane]) begin
        head_run[lane] <= 1'b0;
        open <= 1'b0;
        discard[lane] <= 1'b0;
      end else begin
        head_run[lane] <= lane_release[lane];
        if (take) begin
          open <= !head_last;
        end
        if (take && head_last) begin
          discard[lane] <= 1'b0;
        end else if (take && blocked[lane]) begin
          discard[lane] <= 1'b1;
        end else if (!head_run[lane] && open) begin
          discard[lane] <= 1'b1;
        end
      end
    end

    // one credit, taken while a beat is on its way to the lane port
    always_ff @(posedge clk) begin
      if (!state_rst_n[lane]) begin
        credit[lane] <= 1'b1;
        guard <= '0;
      end else begin
        if (!head_run[lane]) begin
          credit[lane] <= 1'b1;
        end else if (launch[lane]) begin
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

    // Broadcast trunk, second stage at the lane port. in_valid and bist_start are registers of their own
    // that already hold the lane's reset, so the lane pins are driven straight from flip-flops. An honoured
    // BIST start reaches the pin in the same cycle as it blocks the lane's beats.
    assign port_pop = lane_in_valid[lane] && lane_in_ready[lane];
    assign port_valid_next = port_run && (trunk_valid[lane] || (port_valid && !port_pop));

    always_ff @(posedge clk) begin
      if (!port_rst_n[lane]) begin
        port_run <= 1'b0;
        port_valid <= 1'b0;
        lane_in_valid[lane] <= 1'b0;
        lane_in_data[lane] <= '0;
        lane_in_keep[lane] <= '0;
        lane_in_last[lane] <= 1'b0;
        lane_bist_start[lane] <= 1'b0;
        returned[lane] <= 1'b0;
        trunk_dropped[lane] <= 1'b0;
      end else begin
        port_run <= lane_release[lane];
        port_valid <= port_valid_next;
        lane_in_valid[lane] <= port_valid_next && lane_release[lane];
        if (trunk_valid[lane]) begin
          lane_in_data[lane] <= trunk_data;
          lane_in_keep[lane] <= trunk_keep;
          lane_in_last[lane] <= trunk_last;
        end
        lane_bist_start[lane] <= honour && lane_release[lane];
        returned[lane] <= port_pop;
        trunk_dropped[lane] <= !port_run && (trunk_valid[lane] || port_valid);
      end
    end

    // status, and drop events for the ring's flags
    always_ff @(posedge clk) begin
      if (!state_rst_n[lane]) begin
        drop[lane] <= 1'b0;
        beats_held[lane] <= 1'b0;
      end else begin
        drop[lane] <= head_dropped[lane] || trunk_dropped[lane];
        beats_held[lane] <= !credit[lane] || head_lane[lane] || spare_select[lane];
      end
    end

    assign packet_open[lane] = open;

    // BIST start, judged against every beat of the lane still in the top. The lane's sts_busy must rise
    // within the guard after it takes a beat, and reaches here through two registers.
    assign quiet = credit[lane] && guard == '0 && !open && !head_lane[lane] && !spare_select[lane];
    assign honour = bist_request[lane] && run_late && quiet && !busy && !bist_running[lane];

    always_ff @(posedge clk) begin
      if (!state_rst_n[lane]) begin
        run_late <= 1'b0;
        busy <= 1'b0;
        bist_running[lane] <= 1'b0;
        bist_started[lane] <= 1'b0;
        bist_refused[lane] <= 1'b0;
      end else begin
        run_late <= head_run[lane];
        busy <= lane_busy[lane];
        bist_started[lane] <= honour;
        bist_refused[lane] <= bist_request[lane] && !honour;
        if (!run_late) begin
          bist_running[lane] <= 1'b0;
        end else if (honour) begin
          bist_running[lane] <= 1'b1;
        end else if (bist_finish[lane]) begin
          bist_running[lane] <= 1'b0;
        end
      end
    end
  end

  // a beat whose tid names no lane is dropped at the head, one a cycle, and counted in the bridge
  assign bad_tid = head_bad;

endmodule

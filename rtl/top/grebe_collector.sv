module grebe_collector #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pin_rst_n,

  input  logic [NUM_LANES-1:0]       lane_release,
  input  logic [NUM_LANES-1:0]       lane_out_valid,
  output logic [NUM_LANES-1:0]       lane_out_ready,
  input  logic [NUM_LANES-1:0][63:0] lane_out_data,
  input  logic [NUM_LANES-1:0][7:0]  lane_out_keep,
  input  logic [NUM_LANES-1:0]       lane_out_last,
  input  logic [NUM_LANES-1:0]       lane_sts_busy,
  input  logic [NUM_LANES-1:0]       lane_bist_done,
  input  logic [NUM_LANES-1:0][11:0] lane_bist_fail,

  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [127:0]               m_axis_tdata,
  output logic [15:0]                m_axis_tkeep,
  output logic                       m_axis_tlast,
  output logic [3:0]                 m_axis_tid,
  output logic                       m_axis_tuser,

  output logic [NUM_LANES-1:0]       busy,
  output logic [NUM_LANES-1:0]       bist_done,
  output logic [NUM_LANES-1:0][11:0] bist_fail,
  output logic [NUM_LANES-1:0]       beats_held,
  output logic [NUM_LANES-1:0]       abort_event,
  output logic [NUM_LANES-1:0][15:0] strips_done
);

  logic                        east_rst_n;
  logic                        core_rst_n;
  logic                        output_rst_n;
  logic                        spare_rst_n;
  logic [NUM_LANES-1:0]        landing_rst_n;
  logic [NUM_LANES-1:0]        port_rst_n;
  logic                        pin_rst_sample;
  logic                        valid_port;
  logic                        out_valid;

  logic [NUM_LANES-1:0]        request;
  logic [NUM_LANES-1:0]        masked_request;
  logic [NUM_LANES-1:0]        pick;
  logic [NUM_LANES-1:0]        grant;
  logic [NUM_LANES-1:0]        priority_mask;
  logic                        issue;
  logic                        issue_ready;

  logic [NUM_LANES-1:0][127:0] offer_data;
  logic [NUM_LANES-1:0][15:0]  offer_keep;
  logic [NUM_LANES-1:0]        offer_last;
  logic [NUM_LANES-1:0]        offer_user;

  logic [127:0]                beat_data;
  logic [15:0]                 beat_keep;
  logic                        beat_last;
  logic                        beat_user;
  logic [3:0]                  beat_tid;

  logic                        spare_valid;
  logic [127:0]                spare_data;
  logic [15:0]                 spare_keep;
  logic                        spare_last;
  logic                        spare_user;
  logic [3:0]                  spare_tid;
  logic                        main_load;

  logic                        fire;
  logic                        fire_last;
  logic                        fire_user;
  logic [3:0]                  fire_tid;

  // reset copies, from a stage of their own on the east side
  always_ff @(posedge clk) begin
    east_rst_n <= rst_n;
    core_rst_n <= east_rst_n;
    output_rst_n <= east_rst_n;
    spare_rst_n <= east_rst_n;
    landing_rst_n <= {NUM_LANES{east_rst_n}};
    port_rst_n <= {NUM_LANES{east_rst_n}};
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic        lane_run;
    logic [1:0]  credit;
    logic [1:0]  credit_next;
    logic        accept;
    logic        word_valid;
    logic [63:0] word_data;
    logic [7:0]  word_keep;
    logic        word_last;
    logic [1:0]  returned;

    logic        reset_seen;
    logic [1:0]  count;
    logic [1:0]  remain;
    logic [63:0] first_data;
    logic [7:0]  first_keep;
    logic        first_last;
    logic [63:0] second_data;
    logic [7:0]  second_keep;
    logic        second_last;
    logic [63:0] third_data;
    logic [7:0]  third_keep;
    logic        third_last;
    logic        pair;
    logic        granted;
    logic [1:0]  pop_count;
    logic        open;
    logic        abort;
    logic        output_held;

    // Three credits cover the landing buffer, so that a strip's last word never waits for the credits of the
    // beat before it, which come back a cycle after the pop. out_ready is a register of its own that already
    // holds the lane's reset, so the lane pin is driven straight from a flip-flop.
    assign accept = lane_out_valid[lane] && lane_out_ready[lane];
    assign credit_next = lane_run ? credit - {1'b0, accept} + returned : 2'd3;

    always_ff @(posedge clk) begin
      if (!port_rst_n[lane]) begin
        lane_run <= 1'b0;
        credit <= 2'd3;
        lane_out_ready[lane] <= 1'b0;
      end else begin
        lane_run <= lane_release[lane];
        credit <= credit_next;
        lane_out_ready[lane] <= credit_next != 2'd0 && lane_release[lane];
      end
    end

    // lane status, sampled beside the clamps
    always_ff @(posedge clk) begin
      if (!port_rst_n[lane]) begin
        busy[lane] <= 1'b0;
        bist_done[lane] <= 1'b0;
        bist_fail[lane] <= '0;
      end else begin
        busy[lane] <= lane_sts_busy[lane];
        bist_done[lane] <= lane_bist_done[lane];
        bist_fail[lane] <= lane_bist_fail[lane];
      end
    end

    // gather trunk first stage at the lane port
    always_ff @(posedge clk) begin
      if (!port_rst_n[lane]) begin
        word_valid <= 1'b0;
        word_data <= '0;
        word_keep <= '0;
        word_last <= 1'b0;
      end else begin
        word_valid <= accept;
        word_data <= lane_out_data[lane];
        word_keep <= lane_out_keep[lane];
        word_last <= lane_out_last[lane];
      end
    end

    // A beat of the lane in the output register or the skid buffer keeps the lane busy, and so does its
    // handshake until the strip count has taken it, so that a status copy never shows the lane idle with an
    // old count.
    assign output_held = (out_valid && m_axis_tid == 4'(lane)) || (spare_valid && spare_tid == 4'(lane))
                         || (fire && fire_tid == 4'(lane));

    // gather trunk second stage, three landing words beside the arbiter
    assign pair = !first_last;
    assign granted = issue && grant[lane];
    assign pop_count = (granted && !abort) ? (pair ? 2'd2 : 2'd1) : 2'd0;
    assign remain = count - pop_count;

    always_ff @(posedge clk) begin
      if (!landing_rst_n[lane]) begin
        reset_seen <= 1'b1;
        count <= '0;
        returned <= '0;
        beats_held[lane] <= 1'b0;
      end else begin
        reset_seen <= !lane_run;
        if (reset_seen) begin
          count <= '0;
        end else begin
          count <= remain + {1'b0, word_valid};
        end
        returned <= pop_count;
        beats_held[lane] <= word_valid || count != 2'd0 || abort || output_held;
      end
    end

    always_ff @(posedge clk) begin
      if (!landing_rst_n[lane]) begin
        first_data <= '0;
        first_keep <= '0;
        first_last <= 1'b0;
        second_data <= '0;
        second_keep <= '0;
        second_last <= 1'b0;
        third_data <= '0;
        third_keep <= '0;
        third_last <= 1'b0;
      end else begin
        if (word_valid && remain == 2'd0) begin
          first_data <= word_data;
          first_keep <= word_keep;
          first_last <= word_last;
        end else if (pop_count == 2'd1) begin
          first_data <= second_data;
          first_keep <= second_keep;
          first_last <= second_last;
        end else if (pop_count == 2'd2) begin
          first_data <= third_data;
          first_keep <= third_keep;
          first_last <= third_last;
        end
        if (word_valid && remain == 2'd1) begin
          second_data <= word_data;
          second_keep <= word_keep;
          second_last <= word_last;
        end else if (pop_count == 2'd1) begin
          second_data <= third_data;
          second_keep <= third_keep;
          second_last <= third_last;
        end
        if (word_valid && remain == 2'd2) begin
          third_data <= word_data;
          third_keep <= word_keep;
          third_last <= word_last;
        end
      end
    end

    // open packet and the closing beat after a lane reset
    always_ff @(posedge clk) begin
      if (!landing_rst_n[lane]) begin
        open <= 1'b0;
        abort <= 1'b0;
      end else begin
        if (granted) begin
          open <= !offer_last[lane];
        end
        if (granted && abort) begin
          abort <= 1'b0;
        end else if (reset_seen && open) begin
          abort <= 1'b1;
        end
      end
    end

    // a beat is two words of one strip, or the strip's last word alone
    assign request[lane] = abort || (!reset_seen && (count >= 2'd2 || (count != 2'd0 && first_last)));
    assign offer_data[lane] = abort ? '0 : {pair ? second_data : 64'd0, first_data};
    assign offer_keep[lane] = abort ? '0 : {pair ? second_keep : 8'd0, first_keep};
    assign offer_last[lane] = abort || !pair || second_last;
    assign offer_user[lane] = abort;
  end

  // round robin among lanes with a beat
  assign masked_request = request & priority_mask;
  assign pick = masked_request != '0 ? masked_request : request;
  assign grant = pick & (~pick + 1'b1);
  assign issue = issue_ready && request != '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      priority_mask <= '1;
    end else if (issue) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  always_comb begin
    beat_data = '0;
    beat_keep = '0;
    beat_last = 1'b0;
    beat_user = 1'b0;
    beat_tid = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      beat_data = beat_data | (grant[lane] ? offer_data[lane] : '0);
      beat_keep = beat_keep | (grant[lane] ? offer_keep[lane] : '0);
      beat_last = beat_last | (grant[lane] && offer_last[lane]);
      beat_user = beat_user | (grant[lane] && offer_user[lane]);
      beat_tid = beat_tid | (grant[lane] ? 4'(lane) : 4'd0);
    end
  end

  // output skid buffer at the east pins
  assign issue_ready = !spare_valid;
  assign main_load = !out_valid || m_axis_tready;

  // The east side samples the port's rst_n in a register of its own, and m_axis_tvalid is gated with it,
  // so that m_axis_tvalid is low after the first edge that samples rst_n low and only this register's
  // input crosses the die unregistered. valid_port drives the port alone and its twin drives the buffer.
  always_ff @(posedge clk) begin
    pin_rst_sample <= pin_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !east_rst_n || !output_rst_n) begin
      valid_port <= 1'b0;
      out_valid <= 1'b0;
    end else if (main_load) begin
      valid_port <= spare_valid || issue;
      out_valid <= spare_valid || issue;
    end
  end

  assign m_axis_tvalid = valid_port && pin_rst_sample;

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tid <= '0;
    end else if (main_load) begin
      if (spare_valid) begin
        m_axis_tdata <= spare_data;
        m_axis_tkeep <= spare_keep;
        m_axis_tlast <= spare_last;
        m_axis_tuser <= spare_user;
        m_axis_tid <= spare_tid;
      end else begin
        m_axis_tdata <= beat_data;
        m_axis_tkeep <= beat_keep;
        m_axis_tlast <= beat_last;
        m_axis_tuser <= beat_user;
        m_axis_tid <= beat_tid;
      end
    end
  end

  // the spare copies every beat while it is empty, so only its valid waits for m_axis_tready
  always_ff @(posedge clk) begin
    if (!spare_rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
      spare_user <= 1'b0;
      spare_tid <= '0;
    end else begin
      spare_valid <= !main_load && (spare_valid || issue);
      if (!spare_valid) begin
        spare_data <= beat_data;
        spare_keep <= beat_keep;
        spare_last <= beat_last;
        spare_user <= beat_user;
        spare_tid <= beat_tid;
      end
    end
  end

  // strip counts and abort events from the m_axis handshake
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fire <= 1'b0;
      fire_last <= 1'b0;
      fire_user <= 1'b0;
      fire_tid <= '0;
    end else begin
      fire <= out_valid && m_axis_tready;
      fire_last <= m_axis_tlast;
      fire_user <= m_axis_tuser;
      fire_tid <= m_axis_tid;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_count
    logic mine;

    assign mine = fire && fire_tid == 4'(lane);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        strips_done[lane] <= '0;
        abort_event[lane] <= 1'b0;
      end else begin
        if (mine && fire_last && !fire_user) begin
          strips_done[lane] <= strips_done[lane] + 16'd1;
        end
        abort_event[lane] <= mine && fire_user;
      end
    end
  end

endmodule

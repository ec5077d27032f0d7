module grebe_lzw #(
  parameter int          NUM_LANES = 6,
  // the top's own scan chains on clk; one more runs on ring_clk
  parameter int          CLK_CHAINS = 3,
  parameter logic [15:0] RING_BASE = 16'h0100
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic [127:0]             s_axis_tdata,
  input  logic [15:0]              s_axis_tkeep,
  input  logic                     s_axis_tlast,
  input  logic [3:0]               s_axis_tid,

  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic [127:0]             m_axis_tdata,
  output logic [15:0]              m_axis_tkeep,
  output logic                     m_axis_tlast,
  output logic [3:0]               m_axis_tid,
  output logic                     m_axis_tuser,

  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic                     ring_in_write,
  input  logic                     ring_in_ack,
  input  logic [15:0]              ring_in_addr,
  input  logic [31:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_write,
  output logic                     ring_out_ack,
  output logic [15:0]              ring_out_addr,
  output logic [31:0]              ring_out_data,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  // The top's own chains, at the CLK_CHAINS + 1 highest bits, are stitched after synthesis: CLK_CHAINS on
  // clk, one for each region of the top, so that none is longer than a lane's chains, and the highest on
  // ring_clk.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*NUM_LANES+CLK_CHAINS:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*NUM_LANES+CLK_CHAINS:0] scan_out
);

  logic                        core_rst_n;

  // ring domain
  logic [NUM_LANES-1:0]        ring_isolation_off;
  logic [NUM_LANES-1:0]        ring_lane_run;
  logic [NUM_LANES-1:0]        ring_bist_start;
  logic [NUM_LANES-1:0]        ring_refused_clear;
  logic [NUM_LANES-1:0]        ring_dropped_clear;
  logic [NUM_LANES-1:0]        ring_aborted_clear;
  logic                        ring_bad_tid_clear;
  logic [NUM_LANES-1:0]        ring_bist_running;
  logic [NUM_LANES-1:0]        ring_bist_complete;
  logic [NUM_LANES-1:0]        ring_refused;
  logic [NUM_LANES-1:0]        ring_busy;
  logic [NUM_LANES-1:0]        ring_packet_open;
  logic [NUM_LANES-1:0]        ring_dropped;
  logic [NUM_LANES-1:0]        ring_aborted;
  logic [15:0]                 ring_bad_tid_count;
  logic [NUM_LANES-1:0][11:0]  ring_bist_fail;
  logic [NUM_LANES-1:0][15:0]  ring_strips_done;

  // clk domain
  logic [NUM_LANES-1:0]        bist_start_request;
  logic [NUM_LANES-1:0]        bist_started;
  logic [NUM_LANES-1:0]        bist_refusal;
  logic [NUM_LANES-1:0]        bist_finish;
  logic [NUM_LANES-1:0]        bist_running;
  logic [NUM_LANES-1:0]        bist_complete;
  logic [NUM_LANES-1:0][11:0]  bist_fail;
  logic [NUM_LANES-1:0]        busy_seen;
  logic [NUM_LANES-1:0]        done_seen;
  logic [NUM_LANES-1:0][11:0]  fail_seen;
  logic [NUM_LANES-1:0]        status_busy;
  logic [NUM_LANES-1:0]        packet_open;
  logic [NUM_LANES-1:0]        drop;
  logic [NUM_LANES-1:0]        abort;
  logic                        bad_tid;
  logic [NUM_LANES-1:0][15:0]  strips_done;
  logic [NUM_LANES-1:0]        input_beats_held;
  logic [NUM_LANES-1:0]        output_beats_held;

  // lane ports, clamped where they leave a lane
  logic [NUM_LANES-1:0]        lane_release;
  logic [NUM_LANES-1:0]        clamp_release;
  logic [NUM_LANES-1:0]        lane_rst_n;
  logic [NUM_LANES-1:0]        in_valid;
  logic [NUM_LANES-1:0]        in_ready;
  logic [NUM_LANES-1:0][127:0] in_data;
  logic [NUM_LANES-1:0][15:0]  in_keep;
  logic [NUM_LANES-1:0]        in_last;
  logic [NUM_LANES-1:0]        out_valid;
  logic [NUM_LANES-1:0]        out_ready;
  logic [NUM_LANES-1:0][63:0]  out_data;
  logic [NUM_LANES-1:0][7:0]   out_keep;
  logic [NUM_LANES-1:0]        out_last;
  logic [NUM_LANES-1:0]        bist_start;
  logic [NUM_LANES-1:0]        sts_busy;
  logic [NUM_LANES-1:0]        bist_done;
  logic [NUM_LANES-1:0][11:0]  lane_bist_fail;
  logic [NUM_LANES-1:0][3:0]   lane_scan_out;

  grebe_ring #(
    .NUM_LANES (NUM_LANES),
    .RING_BASE (RING_BASE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .isolation_off  (ring_isolation_off),
    .lane_run       (ring_lane_run),
    .bist_start     (ring_bist_start),
    .refused_clear  (ring_refused_clear),
    .dropped_clear  (ring_dropped_clear),
    .aborted_clear  (ring_aborted_clear),
    .bad_tid_clear  (ring_bad_tid_clear),
    .bist_running   (ring_bist_running),
    .bist_complete  (ring_bist_complete),
    .refused        (ring_refused),
    .busy           (ring_busy),
    .packet_open    (ring_packet_open),
    .dropped        (ring_dropped),
    .aborted        (ring_aborted),
    .bad_tid_count  (ring_bad_tid_count),
    .bist_fail      (ring_bist_fail),
    .strips_done    (ring_strips_done)
  );

  // The handshakes between ring_clk and clk, and the flags and count that the ring clears, are in here.
  // ISOLATE and LANE_RESET are levels, and each lane control synchronizes its own bits.
  grebe_ring_bridge #(
    .NUM_LANES (NUM_LANES)
  ) u_ring_bridge (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_bist_start    (ring_bist_start),
    .ring_refused_clear (ring_refused_clear),
    .ring_dropped_clear (ring_dropped_clear),
    .ring_aborted_clear (ring_aborted_clear),
    .ring_bad_tid_clear (ring_bad_tid_clear),
    .ring_bist_running  (ring_bist_running),
    .ring_bist_complete (ring_bist_complete),
    .ring_refused       (ring_refused),
    .ring_busy          (ring_busy),
    .ring_packet_open   (ring_packet_open),
    .ring_dropped       (ring_dropped),
    .ring_aborted       (ring_aborted),
    .ring_bad_tid_count (ring_bad_tid_count),
    .ring_bist_fail     (ring_bist_fail),
    .ring_strips_done   (ring_strips_done),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_start         (bist_start_request),
    .refusal            (bist_refusal),
    .drop               (drop),
    .abort              (abort),
    .bad_tid            (bad_tid),
    .bist_running       (bist_running),
    .bist_complete      (bist_complete),
    .busy               (status_busy),
    .packet_open        (packet_open),
    .bist_fail          (bist_fail),
    .strips_done        (strips_done)
  );

  // rst_n is sampled at the west pins in the distributor, and every other unit copies core_rst_n
  grebe_distributor #(
    .NUM_LANES (NUM_LANES)
  ) u_distributor (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tid       (s_axis_tid),
    .lane_release     (lane_release),
    .lane_busy        (busy_seen),
    .bist_request     (bist_start_request),
    .bist_finish      (bist_finish),
    .bist_started     (bist_started),
    .bist_refused     (bist_refusal),
    .lane_in_valid    (in_valid),
    .lane_in_ready    (in_ready),
    .lane_in_data     (in_data),
    .lane_in_keep     (in_keep),
    .lane_in_last     (in_last),
    .lane_bist_start  (bist_start),
    .beats_held       (input_beats_held),
    .packet_open      (packet_open),
    .drop             (drop),
    .bad_tid          (bad_tid)
  );

  grebe_collector #(
    .NUM_LANES (NUM_LANES)
  ) u_collector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_rst_n      (rst_n),
    .lane_release   (lane_release),
    .lane_out_valid (out_valid),
    .lane_out_ready (out_ready),
    .lane_out_data  (out_data),
    .lane_out_keep  (out_keep),
    .lane_out_last  (out_last),
    .lane_sts_busy  (sts_busy),
    .lane_bist_done (bist_done),
    .lane_bist_fail (lane_bist_fail),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .busy           (busy_seen),
    .bist_done      (done_seen),
    .bist_fail      (fail_seen),
    .beats_held     (output_beats_held),
    .abort_event    (abort),
    .strips_done    (strips_done)
  );

  grebe_bist_control #(
    .NUM_LANES (NUM_LANES)
  ) u_bist_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .started        (bist_started),
    .lane_release   (lane_release),
    .lane_bist_done (done_seen),
    .lane_bist_fail (fail_seen),
    .finish         (bist_finish),
    .running        (bist_running),
    .complete       (bist_complete),
    .fail           (bist_fail)
  );

  // a lane is busy while the top holds beats for it too
  assign status_busy = busy_seen | input_beats_held | output_beats_held;

  // lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic        lane_in_ready;
    logic        lane_out_valid;
    logic [63:0] lane_out_data;
    logic [7:0]  lane_out_keep;
    logic        lane_out_last;
    logic        lane_bist_done;
    logic [11:0] lane_fail;
    logic        lane_sts_busy;
    logic [3:0]  lane_scan;

    grebe_lane_control u_control (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .ring_isolation_off (ring_isolation_off[lane]),
      .ring_lane_run      (ring_lane_run[lane]),
      .lane_release       (lane_release[lane]),
      .clamp_release      (clamp_release[lane]),
      .lane_rst_n         (lane_rst_n[lane])
    );

    lzw_lane u_lane (
      .clk        (clk),
      .rst_n      (lane_rst_n[lane]),
      .in_valid   (in_valid[lane]),
      .in_data    (in_data[lane]),
      .in_keep    (in_keep[lane]),
      .in_last    (in_last[lane]),
      .in_ready   (lane_in_ready),
      .out_valid  (lane_out_valid),
      .out_data   (lane_out_data),
      .out_keep   (lane_out_keep),
      .out_last   (lane_out_last),
      .out_ready  (out_ready[lane]),
      .bist_start (bist_start[lane]),
      .bist_done  (lane_bist_done),
      .bist_fail  (lane_fail),
      .sts_busy   (lane_sts_busy),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*lane +: 4]),
      .scan_out   (lane_scan)
    );

    grebe_clamp #(
      .WIDTH (1)
    ) u_west_clamp (
      .clk           (clk),
      .clamp_release (clamp_release[lane]),
      .scan_mode     (scan_mode),
      .lane_value    (lane_in_ready),
      .clamped       (in_ready[lane])
    );

    grebe_clamp #(
      .WIDTH (92)
    ) u_east_clamp (
      .clk           (clk),
      .clamp_release (clamp_release[lane]),
      .scan_mode     (scan_mode),
      .lane_value    ({lane_scan, lane_sts_busy, lane_fail, lane_bist_done, lane_out_last, lane_out_keep, lane_out_data, lane_out_valid}),
      .clamped       ({lane_scan_out[lane], sts_busy[lane], lane_bist_fail[lane], bist_done[lane], out_last[lane], out_keep[lane], out_data[lane], out_valid[lane]})
    );

    assign scan_out[4*lane +: 4] = lane_scan_out[lane];
  end

  assign scan_out[4*NUM_LANES +: CLK_CHAINS+1] = '0;

endmodule

module grebe_ring_bridge #(
  parameter int NUM_LANES = 8
) (
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [NUM_LANES-1:0]       ring_bist_start,
  input  logic [NUM_LANES-1:0]       ring_refused_clear,
  input  logic [NUM_LANES-1:0]       ring_dropped_clear,
  input  logic [NUM_LANES-1:0]       ring_aborted_clear,
  input  logic                       ring_bad_tid_clear,
  output logic [NUM_LANES-1:0]       ring_bist_running,
  output logic [NUM_LANES-1:0]       ring_bist_complete,
  output logic [NUM_LANES-1:0]       ring_refused,
  output logic [NUM_LANES-1:0]       ring_busy,
  output logic [NUM_LANES-1:0]       ring_packet_open,
  output logic [NUM_LANES-1:0]       ring_dropped,
  output logic [NUM_LANES-1:0]       ring_aborted,
  output logic [15:0]                ring_bad_tid_count,
  output logic [NUM_LANES-1:0][11:0] ring_bist_fail,
  output logic [NUM_LANES-1:0][15:0] ring_strips_done,

  input  logic                       clk,
  input  logic                       rst_n,
  output logic [NUM_LANES-1:0]       bist_start,
  input  logic [NUM_LANES-1:0]       refusal,
  input  logic [NUM_LANES-1:0]       drop,
  input  logic [NUM_LANES-1:0]       abort,
  input  logic                       bad_tid,
  input  logic [NUM_LANES-1:0]       bist_running,
  input  logic [NUM_LANES-1:0]       bist_complete,
  input  logic [NUM_LANES-1:0]       busy,
  input  logic [NUM_LANES-1:0]       packet_open,
  input  logic [NUM_LANES-1:0][11:0] bist_fail,
  input  logic [NUM_LANES-1:0][15:0] strips_done
);

  localparam int COMMAND_WIDTH = 4 * NUM_LANES + 1;
  localparam int STATUS_WIDTH = 35 * NUM_LANES + 16;

  logic [COMMAND_WIDTH-1:0] ring_command_new;
  logic [COMMAND_WIDTH-1:0] ring_command_pending;
  logic [COMMAND_WIDTH-1:0] ring_command_toggle;
  logic                     ring_command_open;
  logic [STATUS_WIDTH-1:0]  ring_status_clear;
  logic [STATUS_WIDTH-1:0]  ring_status;
  logic                     ring_clear_any;
  logic                     ring_request;
  logic                     ring_acknowledge;
  logic [1:0]               ring_settle;
  logic                     ring_settled;
  logic                     ring_launch;
  logic                     ring_discard;

  logic                     clk_rst_n;
  logic [COMMAND_WIDTH-1:0] clk_command_toggle;
  logic [COMMAND_WIDTH-1:0] clk_command_seen;
  logic                     clk_command_open;
  logic                     clk_command_take;
  logic [STATUS_WIDTH-1:0]  clk_status;
  logic [STATUS_WIDTH-1:0]  clk_status_new;
  logic [NUM_LANES-1:0]     refused_clear;
  logic [NUM_LANES-1:0]     dropped_clear;
  logic [NUM_LANES-1:0]     aborted_clear;
  logic                     bad_tid_clear;
  logic [NUM_LANES-1:0]     refused;
  logic [NUM_LANES-1:0]     dropped;
  logic [NUM_LANES-1:0]     aborted;
  logic [15:0]              bad_tid_count;
  logic                     clk_request;
  logic                     clk_acknowledge;
  logic [1:0]               clk_settle;
  logic                     clk_wait;
  logic                     clk_sample;

  // reset copy of the clk side
  always_ff @(posedge clk) begin
    clk_rst_n <= rst_n;
  end

  // status request and acknowledge toggles
  lzw_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ring_request),
    .q     (clk_request)
  );

  lzw_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clk_acknowledge),
    .q     (ring_acknowledge)
  );

  // command toggles, one for each bit, and the level that lets clk take them
  lzw_sync #(
    .WIDTH (COMMAND_WIDTH)
  ) u_command_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ring_command_toggle),
    .q     (clk_command_toggle)
  );

  // The open flag is kept through rst_n, since it also tells the clk side that the ring is in reset.
  lzw_sync u_open_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_command_open),
    .q     (clk_command_open)
  );

  assign ring_command_new = {ring_bad_tid_clear, ring_aborted_clear, ring_dropped_clear, ring_refused_clear, ring_bist_start};
  assign ring_clear_any = ring_bad_tid_clear || |ring_aborted_clear || |ring_dropped_clear || |ring_refused_clear;
  assign ring_settled = ring_settle == 2'd3;
  assign ring_launch = ring_settled && ring_acknowledge == ring_request;

  // Every command bit flips its own toggle at the edge that captures the write, so it reaches clk through
  // a synchronizer whatever the status handshake is doing. After ring_rst_n the toggles are cleared only
  // once the closed channel has reached clk, and reopened a cycle before commands written meanwhile are
  // sent, so that a reset never looks like a command. The toggles keep their value while ring_rst_n is low.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_settle <= '0;
      ring_command_open <= 1'b0;
      ring_command_pending <= '0;
    end else if (!ring_settled) begin
      ring_settle <= ring_settle + 2'd1;
      ring_command_pending <= ring_command_pending | ring_command_new;
      if (ring_settle == 2'd0) begin
        ring_command_toggle <= '0;
      end
      if (ring_settle == 2'd2) begin
        ring_command_open <= 1'b1;
      end
    end else begin
      ring_command_toggle <= ring_command_toggle ^ (ring_command_pending | ring_command_new);
      ring_command_pending <= '0;
    end
  end

  // The answer to the first request after ring_rst_n is not taken, since the clk side's word holds no value
  // before its first sample. The answer to a request sent before, or at the edge of, a clear is not taken
  // either, since its status may predate the clear.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
      ring_discard <= 1'b1;
    end else if (!ring_settled) begin
      ring_request <= ring_acknowledge;
      if (ring_clear_any) begin
        ring_discard <= 1'b1;
      end
    end else if (ring_launch) begin
      ring_request <= !ring_request;
      ring_discard <= ring_clear_any;
    end else if (ring_clear_any) begin
      ring_discard <= 1'b1;
    end
  end

  // a clear shows at once in the copies
  assign ring_status_clear = {{(28 * NUM_LANES){1'b0}},
                              {16{ring_bad_tid_clear}},
                              ring_aborted_clear,
                              ring_dropped_clear,
                              {(2 * NUM_LANES){1'b0}},
                              ring_refused_clear,
                              {(2 * NUM_LANES){1'b0}}};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (ring_launch && !ring_discard) begin
      ring_status <= clk_status & ~ring_status_clear;
    end else begin
      ring_status <= ring_status & ~ring_status_clear;
    end
  end

  assign {ring_strips_done,
          ring_bist_fail,
          ring_bad_tid_count,
          ring_aborted,
          ring_dropped,
          ring_packet_open,
          ring_busy,
          ring_refused,
          ring_bist_complete,
          ring_bist_running} = ring_status;

  // each change of a toggle is a one-cycle command, taken only while the channel is open
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      clk_command_seen <= '0;
      clk_command_take <= 1'b0;
    end else begin
      clk_command_seen <= clk_command_toggle;
      clk_command_take <= clk_command_open && clk_settle == 2'd3;
    end
  end

  assign {bad_tid_clear, aborted_clear, dropped_clear, refused_clear, bist_start} =
      clk_command_take ? clk_command_toggle ^ clk_command_seen : '0;

  // Flags and the count that the ring clears, set by events from the units. A clear and an event on the
  // same edge leave the flag set and the count at the new events.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      refused <= '0;
      dropped <= '0;
      aborted <= '0;
      bad_tid_count <= '0;
    end else begin
      refused <= (refused & ~refused_clear) | refusal;
      dropped <= (dropped & ~dropped_clear) | drop;
      aborted <= (aborted & ~aborted_clear) | abort;
      if (bad_tid_clear) begin
        bad_tid_count <= {15'd0, bad_tid};
      end else if (bad_tid && bad_tid_count != 16'hFFFF) begin
        bad_tid_count <= bad_tid_count + 16'd1;
      end
    end
  end

  // The clk side samples the status two cycles after a request arrives, by when a clear captured at the
  // same ring edge has been applied, and then answers.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      clk_settle <= '0;
      clk_wait <= 1'b0;
      clk_sample <= 1'b0;
    end else if (clk_settle != 2'd3) begin
      clk_settle <= clk_settle + 2'd1;
    end else begin
      clk_wait <= 1'b0;
      clk_sample <= clk_wait;
      if (clk_request != clk_acknowledge && !clk_wait && !clk_sample) begin
        clk_wait <= 1'b1;
      end
    end
  end

  // rst_n leaves the acknowledge and the word alone, so that a reset never answers a request or changes a
  // word that ring_clk may be taking. The word changes only as the acknowledge toggles, and the acknowledge
  // is cleared only while the ring is in reset, when it takes no word.
  always_ff @(posedge clk) begin
    if (!clk_command_open) begin
      clk_acknowledge <= 1'b0;
    end else if (clk_rst_n && clk_settle == 2'd3 && clk_sample) begin
      clk_acknowledge <= !clk_acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_command_open && clk_rst_n && clk_settle == 2'd3 && clk_sample) begin
      clk_status <= clk_status_new;
    end
  end

  assign clk_status_new = {strips_done,
                           bist_fail,
                           bad_tid_count,
                           aborted,
                           dropped,
                           packet_open,
                           busy,
                           refused,
                           bist_complete,
                           bist_running};

endmodule

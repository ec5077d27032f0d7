module lzw_aligner #(
  parameter int BEATS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  output logic         in_ready,
  input  logic         in_block,

  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [7:0]   tok_b0,
  output logic [7:0]   tok_b1,
  output logic [1:0]   tok_nbytes,
  output logic         tok_first,
  output logic         tok_last,

  output logic         busy
);

  localparam int COUNT_BITS = $clog2(BEATS + 1);

  logic [127:0]          beat_data [BEATS];
  logic [15:0]           beat_keep [BEATS];
  logic [4:0]            beat_count [BEATS];
  logic [BEATS-1:0]      beat_last;
  logic [COUNT_BITS-1:0] count;

  logic [7:0]            held_byte [2];
  logic [1:0]            held_count;
  logic                  held_end;
  logic                  strip_open;

  logic [1:0]            queue_valid;
  logic [7:0]            queue_b0 [2];
  logic [7:0]            queue_b1 [2];
  logic [1:0]            queue_nbytes [2];
  logic [1:0]            queue_first;
  logic [1:0]            queue_last;

  // byte search in the head beat
  logic        head_valid;
  logic [15:0] head_keep;
  logic [15:0] prefix_one [5];
  logic [15:0] prefix_two [5];
  logic [15:0] below_one;
  logic [15:0] below_two;
  logic [15:0] pick_first;
  logic [15:0] pick_second;
  logic [7:0]  head_byte [2];

  assign head_valid = count != '0;
  assign head_keep = beat_keep[0];

  // present bytes below each position, up to two
  assign prefix_one[0] = {head_keep[14:0], 1'b0};
  assign prefix_two[0] = '0;

  for (genvar level = 0; level < 4; level++) begin : g_prefix
    localparam int DISTANCE = 1 << level;
    for (genvar j = 0; j < 16; j++) begin : g_bit
      if (j >= DISTANCE) begin : g_join
        assign prefix_one[level+1][j] = prefix_one[level][j] | prefix_one[level][j-DISTANCE];
        assign prefix_two[level+1][j] = prefix_two[level][j] | prefix_two[level][j-DISTANCE]
                                      | (prefix_one[level][j] & prefix_one[level][j-DISTANCE]);
      end else begin : g_pass
        assign prefix_one[level+1][j] = prefix_one[level][j];
        assign prefix_two[level+1][j] = prefix_two[level][j];
      end
    end
  end

  assign below_one = prefix_one[4];
  assign below_two = prefix_two[4];
  assign pick_first = head_keep & ~below_one;
  assign pick_second = head_keep & below_one & ~below_two;

  always_comb begin
    head_byte[0] = '0;
    head_byte[1] = '0;
    for (int j = 0; j < 16; j++) begin
      head_byte[0] = head_byte[0] | ({8{pick_first[j]}} & beat_data[0][8*j +: 8]);
      head_byte[1] = head_byte[1] | ({8{pick_second[j]}} & beat_data[0][8*j +: 8]);
    end
  end

  // bytes taken from the head
  logic        form_room;
  logic        take_allowed;
  logic [1:0]  space;
  logic [1:0]  take;
  logic [15:0] keep_after;
  logic        pop;

  // Tokens are formed only while the queue has a free entry, so tok_ready reaches the queue alone.
  // Take and pop come from the head's byte count rather than from the byte search, because pop
  // steers every entry of the beat buffer.
  assign form_room = !queue_valid[1];
  assign take_allowed = head_valid && !held_end;
  assign space = form_room ? 2'd2 : 2'd2 - held_count;

  always_comb begin
    take = 2'd0;
    if (take_allowed) begin
      if (beat_count[0] >= 5'd2 && space == 2'd2) begin
        take = 2'd2;
      end else if (beat_count[0] != 5'd0 && space != 2'd0) begin
        take = 2'd1;
      end
    end
  end

  assign pop = take_allowed && beat_count[0] == {3'd0, take};

  always_comb begin
    keep_after = head_keep;
    if (take != 2'd0) begin
      keep_after = keep_after & ~pick_first;
    end
    if (take == 2'd2) begin
      keep_after = keep_after & ~pick_second;
    end
  end

  // strip end seen
  logic follow_end;

  assign follow_end = held_end || (pop && beat_last[0]);

  // bytes on hand in stream order
  logic [2:0] on_hand;
  logic [7:0] stream_byte [4];

  assign on_hand = {1'b0, held_count} + {1'b0, take};

  always_comb begin
    stream_byte[0] = head_byte[0];
    stream_byte[1] = head_byte[1];
    stream_byte[2] = head_byte[0];
    stream_byte[3] = head_byte[1];
    case (held_count)
      2'd1: begin
        stream_byte[0] = held_byte[0];
        stream_byte[1] = head_byte[0];
        stream_byte[2] = head_byte[1];
      end
      2'd2: begin
        stream_byte[0] = held_byte[0];
        stream_byte[1] = held_byte[1];
      end
      default: begin
      end
    endcase
  end

  // Pairs go out as soon as they are complete. A lone byte waits for its partner or the strip end,
  // and a strip whose end comes after its last pair closes with a token that carries no byte.
  logic       form;
  logic       form_last;
  logic [1:0] form_nbytes;

  assign form = form_room && (on_hand >= 3'd2 || follow_end);
  assign form_last = follow_end && on_hand <= 3'd2;
  assign form_nbytes = (on_hand >= 3'd2) ? 2'd2 : on_hand[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      held_end <= 1'b0;
      strip_open <= 1'b0;
    end else begin
      if (form) begin
        held_count <= (on_hand >= 3'd2) ? 2'(on_hand - 3'd2) : 2'd0;
        held_end <= follow_end && !form_last;
        strip_open <= !form_last;
      end else begin
        held_count <= on_hand[1:0];
        held_end <= follow_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      held_byte[0] <= stream_byte[2];
      held_byte[1] <= stream_byte[3];
    end else begin
      held_byte[0] <= stream_byte[0];
      held_byte[1] <= stream_byte[1];
    end
  end

  // token queue, entry 0 drives tok_*
  logic take_token;

  assign take_token = queue_valid[0] && tok_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (take_token) begin
      queue_valid <= {1'b0, queue_valid[1] || form};
    end else if (form) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (take_token ? !queue_valid[1] : !queue_valid[0]) begin
      queue_b0[0] <= stream_byte[0];
      queue_b1[0] <= stream_byte[1];
      queue_nbytes[0] <= form_nbytes;
      queue_first[0] <= !strip_open;
      queue_last[0] <= form_last;
    end else if (take_token) begin
      queue_b0[0] <= queue_b0[1];
      queue_b1[0] <= queue_b1[1];
      queue_nbytes[0] <= queue_nbytes[1];
      queue_first[0] <= queue_first[1];
      queue_last[0] <= queue_last[1];
    end
    if (form) begin
      queue_b0[1] <= stream_byte[0];
      queue_b1[1] <= stream_byte[1];
      queue_nbytes[1] <= form_nbytes;
      queue_first[1] <= !strip_open;
      queue_last[1] <= form_last;
    end
  end

  assign tok_valid = queue_valid[0];
  assign tok_b0 = queue_b0[0];
  assign tok_b1 = queue_b1[0];
  assign tok_nbytes = queue_nbytes[0];
  assign tok_first = queue_first[0];
  assign tok_last = queue_last[0];

  // input side
  logic                  accept;
  logic                  in_empty;
  logic [4:0]            in_count;
  logic [COUNT_BITS-1:0] remaining;
  logic                  tail_open;
  logic                  merge;
  logic                  push;
  logic [COUNT_BITS-1:0] count_next;

  assign accept = in_valid && in_ready;
  assign in_empty = in_keep == '0;
  assign remaining = count - COUNT_BITS'(pop);

  // byte count of the input beat
  logic [2:0] nibble_count [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      nibble_count[n] = {2'd0, in_keep[4*n]} + {2'd0, in_keep[4*n+1]}
                      + {2'd0, in_keep[4*n+2]} + {2'd0, in_keep[4*n+3]};
    end
  end

  assign in_count = ({2'd0, nibble_count[0]} + {2'd0, nibble_count[1]})
                  + ({2'd0, nibble_count[2]} + {2'd0, nibble_count[3]});

  always_comb begin
    tail_open = 1'b0;
    for (int i = 0; i < BEATS; i++) begin
      if (COUNT_BITS'(i + 1) == count) begin
        tail_open = !beat_last[i];
      end
    end
  end

  // An empty beat with in_last marks the newest stored beat of its strip as last instead of
  // taking an entry, so that the strip's last token still carries bytes where it can. An empty
  // beat without in_last is dropped.
  assign merge = accept && in_empty && in_last && remaining != '0 && tail_open;
  assign push = accept && !(in_empty && (!in_last || merge));
  assign count_next = remaining + COUNT_BITS'(push);

  // Beat buffer with entry 0 at the head. The first free entry takes the input pins in every
  // cycle, and only count and the last flags depend on in_valid and in_keep, which keeps the
  // ports off the data enables.
  logic [BEATS:0] count_is;
  logic [BEATS-1:0] first_free;

  always_comb begin
    for (int i = 0; i <= BEATS; i++) begin
      count_is[i] = count == COUNT_BITS'(i);
    end
  end

  assign first_free = pop ? count_is[BEATS:1] : count_is[BEATS-1:0];

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    logic [127:0] shift_data;
    logic [15:0]  shift_keep;
    logic [4:0]   shift_count;
    logic         shift_last;

    if (i + 1 < BEATS) begin : g_next
      assign shift_data = beat_data[i+1];
      assign shift_keep = beat_keep[i+1];
      assign shift_count = beat_count[i+1];
      assign shift_last = beat_last[i+1];
    end else begin : g_end
      assign shift_data = beat_data[i];
      assign shift_keep = beat_keep[i];
      assign shift_count = beat_count[i];
      assign shift_last = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (first_free[i]) begin
        beat_data[i] <= in_data;
        beat_keep[i] <= in_keep;
        beat_count[i] <= in_count;
      end else if (pop) begin
        beat_data[i] <= shift_data;
        beat_keep[i] <= shift_keep;
        beat_count[i] <= shift_count;
      end else if (i == 0) begin
        beat_keep[i] <= keep_after;
        beat_count[i] <= beat_count[i] - {3'd0, take};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_last[i] <= 1'b0;
      end else if (push && first_free[i]) begin
        beat_last[i] <= in_last;
      end else if (merge && remaining == COUNT_BITS'(i + 1)) begin
        beat_last[i] <= 1'b1;
      end else if (pop) begin
        beat_last[i] <= shift_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next < COUNT_BITS'(BEATS) && !in_block;
    end
  end

  assign busy = head_valid || held_count != '0 || held_end || queue_valid[0] || strip_open;

endmodule

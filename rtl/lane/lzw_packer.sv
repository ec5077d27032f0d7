module lzw_packer #(
  parameter int WORDS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [47:0] chunk_bits,
  input  logic [5:0]  chunk_len,
  input  logic        chunk_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,

  output logic        busy
);

  localparam int WORD_COUNT_BITS = $clog2(WORDS + 1);

  // chunk queue, entry 0 at the head
  logic [1:0]  chunk_held;
  logic [47:0] held_bits [2];
  logic [5:0]  held_len [2];
  logic [1:0]  held_last;
  logic        chunk_push;
  logic        chunk_pop;
  logic [1:0]  chunk_left;
  logic [1:0]  chunk_held_next;

  assign chunk_push = chunk_valid && chunk_ready;
  assign chunk_left = chunk_pop ? {1'b0, chunk_held[1]} : chunk_held;
  assign chunk_held_next = chunk_push ? {chunk_left[0], 1'b1} : chunk_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_held <= '0;
      chunk_ready <= 1'b0;
    end else begin
      chunk_held <= chunk_held_next;
      chunk_ready <= !chunk_held_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_push && !chunk_left[0]) begin
      held_bits[0] <= chunk_bits;
      held_len[0] <= chunk_len;
      held_last[0] <= chunk_last;
    end else if (chunk_pop) begin
      held_bits[0] <= held_bits[1];
      held_len[0] <= held_len[1];
      held_last[0] <= held_last[1];
    end
    if (chunk_push) begin
      held_bits[1] <= chunk_bits;
      held_len[1] <= chunk_len;
      held_last[1] <= chunk_last;
    end
  end

  // accumulator, oldest bit at bit 111
  logic [111:0] acc;
  logic [6:0]   acc_len;
  logic         closing;

  logic [47:0]  chunk_mask;
  logic [111:0] placed;
  logic [111:0] sum;
  logic [6:0]   sum_len;
  logic         ending;

  // A word of exactly 64 bits stays in the accumulator until the next chunk shows whether
  // it ends the strip, so out_last never needs a word of its own.
  assign chunk_pop = chunk_held[0] && acc_len <= 7'd64 && !closing;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      chunk_mask[47-i] = i < held_len[0];
    end
  end

  assign placed = {held_bits[0] & chunk_mask, 64'd0} >> acc_len;
  assign sum = chunk_pop ? acc | placed : acc;
  assign sum_len = chunk_pop ? acc_len + {1'b0, held_len[0]} : acc_len;
  assign ending = closing || (chunk_pop && held_last[0]);

  // word out of the accumulator
  logic [WORD_COUNT_BITS-1:0] word_count;
  logic        word_room;
  logic        emit;
  logic        emit_last;
  logic [63:0] emit_data;
  logic [7:0]  emit_keep;

  assign word_room = word_count < WORD_COUNT_BITS'(WORDS);
  assign emit = word_room && (sum_len > 7'd64 || (ending && sum_len != '0));
  assign emit_last = ending && sum_len <= 7'd64;

  // stream byte i goes to out_data[8i+7:8i], padding bits are already zero
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      emit_data[8*i +: 8] = sum[111-8*i -: 8];
      emit_keep[i] = !emit_last || sum_len > 7'(8 * i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= '0;
      acc_len <= '0;
      closing <= 1'b0;
    end else if (emit && emit_last) begin
      acc <= '0;
      acc_len <= '0;
      closing <= 1'b0;
    end else if (emit) begin
      acc <= sum << 64;
      acc_len <= sum_len - 7'd64;
      closing <= ending;
    end else begin
      acc <= sum;
      acc_len <= sum_len;
      closing <= ending && sum_len != '0;
    end
  end

  // output words, entry 0 drives out_*
  logic [63:0]                word_data [WORDS];
  logic [7:0]                 word_keep [WORDS];
  logic [WORDS-1:0]           word_last;
  logic                       word_pop;
  logic [WORD_COUNT_BITS-1:0] word_left;

  assign word_pop = out_valid && out_ready;
  assign word_left = word_count - WORD_COUNT_BITS'(word_pop);

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic [63:0] shift_data;
    logic [7:0]  shift_keep;
    logic        shift_last;

    if (i + 1 < WORDS) begin : g_next
      assign shift_data = word_data[i+1];
      assign shift_keep = word_keep[i+1];
      assign shift_last = word_last[i+1];
    end else begin : g_end
      assign shift_data = word_data[i];
      assign shift_keep = word_keep[i];
      assign shift_last = word_last[i];
    end

    always_ff @(posedge clk) begin
      if (emit && word_left == WORD_COUNT_BITS'(i)) begin
        word_data[i] <= emit_data;
        word_keep[i] <= emit_keep;
        word_last[i] <= emit_last;
      end else if (word_pop) begin
        word_data[i] <= shift_data;
        word_keep[i] <= shift_keep;
        word_last[i] <= shift_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      out_valid <= 1'b0;
    end else begin
      word_count <= word_left + WORD_COUNT_BITS'(emit);
      out_valid <= word_left != '0 || emit;
    end
  end

  assign out_data = word_data[0];
  assign out_keep = word_keep[0];
  assign out_last = word_last[0];

  assign busy = chunk_held[0] || acc_len != '0 || closing || out_valid;

endmodule

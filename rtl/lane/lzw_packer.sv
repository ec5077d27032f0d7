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

  // Bits beyond chunk_len are cleared on the way in, because the accumulator ORs chunks together.
  logic [47:0] chunk_mask;
  logic [47:0] chunk_masked;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      chunk_mask[47-i] = i < chunk_len;
    end
  end

  assign chunk_masked = chunk_bits & chunk_mask;

  // A free entry takes the chunk inputs in every cycle, which keeps chunk_valid off the enables.
  always_ff @(posedge clk) begin
    if (!chunk_left[0]) begin
      held_bits[0] <= chunk_masked;
      held_len[0] <= chunk_len;
      held_last[0] <= chunk_last;
    end else if (chunk_pop) begin
      held_bits[0] <= held_bits[1];
      held_len[0] <= held_len[1];
      held_last[0] <= held_last[1];
    end
    if (!chunk_left[1]) begin
      held_bits[1] <= chunk_masked;
      held_len[1] <= chunk_len;
      held_last[1] <= chunk_last;
    end
  end

  // accumulator, oldest bit at bit 111
  logic [111:0] acc;
  logic [6:0]   acc_len;
  logic         acc_held;
  logic [6:0]   room;
  logic         acc_over;
  logic         closing;
  logic         absorb_ready;

  logic [111:0] placed;
  logic [111:0] sum;
  logic [6:0]   sum_len;
  logic         sum_over;
  logic         sum_nonzero;
  logic         ending;

  // A word of exactly 64 bits stays in the accumulator until the next chunk shows whether
  // it ends the strip, so out_last never needs a word of its own. absorb_ready is the
  // registered form of acc_len <= 64 and not closing.
  assign chunk_pop = chunk_held[0] && absorb_ready;

  // The word decision compares the chunk length with the registered room left in the word
  // (64 - acc_len) instead of adding first, because it steers every accumulator bit.
  assign placed = {held_bits[0], 64'd0} >> acc_len;
  assign sum = chunk_pop ? acc | placed : acc;
  assign sum_len = chunk_pop ? acc_len + {1'b0, held_len[0]} : acc_len;
  assign sum_over = chunk_pop ? {1'b0, held_len[0]} > room : acc_over;
  assign sum_nonzero = acc_len != '0 || (chunk_pop && held_len[0] != '0);
  assign ending = closing || (chunk_pop && held_last[0]);

  // word out of the accumulator
  localparam int STORE = WORDS - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [POINTER_BITS:0] store_count;
  logic        word_room;
  logic        emit;
  logic        emit_last;
  logic [63:0] emit_data;
  logic [7:0]  emit_keep;

  assign word_room = store_count != (POINTER_BITS+1)'(STORE);
  assign emit = word_room && (sum_over || (ending && sum_nonzero));
  assign emit_last = ending && !sum_over;

  // byte order of the output word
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
      acc_held <= 1'b0;
      room <= 7'd64;
      acc_over <= 1'b0;
      closing <= 1'b0;
      absorb_ready <= 1'b1;
    end else if (emit && emit_last) begin
      acc <= '0;
      acc_len <= '0;
      acc_held <= 1'b0;
      room <= 7'd64;
      acc_over <= 1'b0;
      closing <= 1'b0;
      absorb_ready <= 1'b1;
    end else if (emit) begin
      acc <= sum << 64;
      acc_len <= sum_len - 7'd64;
      acc_held <= 1'b1;
      room <= 7'd0 - sum_len;
      acc_over <= 1'b0;
      closing <= ending;
      absorb_ready <= !ending;
    end else begin
      acc <= sum;
      acc_len <= sum_len;
      acc_held <= sum_nonzero;
      room <= 7'd64 - sum_len;
      acc_over <= sum_over;
      closing <= ending && sum_nonzero;
      absorb_ready <= !sum_over && !(ending && sum_nonzero);
    end
  end

  // Output words: a store of STORE words behind the output register. The store's next free
  // entry and the output register take the accumulator's word whether or not one is emitted,
  // and only the pointers and valid flags follow emit and out_ready. This keeps the emit
  // decision and out_ready off the data enables.
  logic [63:0]             store_data [STORE];
  logic [7:0]              store_keep [STORE];
  logic [STORE-1:0]        store_last;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    head_free;
  logic                    from_store;
  logic                    direct;
  logic                    into_store;

  assign head_free = !out_valid || out_ready;
  assign from_store = head_free && store_count != '0;
  assign direct = head_free && store_count == '0 && emit;
  assign into_store = emit && !direct;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (word_room && write_pointer == POINTER_BITS'(i)) begin
        store_data[i] <= emit_data;
        store_keep[i] <= emit_keep;
        store_last[i] <= emit_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      store_count <= store_count - (POINTER_BITS+1)'(from_store) + (POINTER_BITS+1)'(into_store);
      if (from_store) begin
        read_pointer <= advance(read_pointer);
      end
      if (into_store) begin
        write_pointer <= advance(write_pointer);
      end
      out_valid <= from_store || direct || !head_free;
    end
  end

  // store head
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;

  always_comb begin
    head_data = '0;
    head_keep = '0;
    head_last = 1'b0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_data = store_data[i];
        head_keep = store_keep[i];
        head_last = store_last[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (store_count != '0) begin
        out_data <= head_data;
        out_keep <= head_keep;
        out_last <= head_last;
      end else begin
        out_data <= emit_data;
        out_keep <= emit_keep;
        out_last <= emit_last;
      end
    end
  end

  // acc_held repeats acc_len != 0 in a flip-flop of its own, because busy leaves the lane
  assign busy = chunk_held[0] || acc_held || closing || out_valid;

endmodule

module lzw_resolve
  import lzw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tokens
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [7:0]   tok_b0,
  input  logic [7:0]   tok_b1,
  input  logic [1:0]   tok_nbytes,
  input  logic         tok_first,
  input  logic         tok_last,

  // code chunks
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [CHUNK_BITS-1:0]     chunk_bits,
  output logic [CHUNK_LEN_BITS-1:0] chunk_len,
  output logic         chunk_last,

  output logic         engine_busy,

  // step sequencing
  output logic         step_a,
  output logic         step_b,
  output logic         step_start,
  output logic         lookup_start,
  output logic         lookup_pair,

  // keys
  output logic [9:0]   next_w_low,
  output logic [7:0]   next_b0,
  output logic [7:0]   next_b1,
  output logic [1:0]   step_w_high,
  output logic [11:0]  step_parent,
  output logic [7:0]   step_parent_last,
  output logic [7:0]   step_b0,
  output logic [7:0]   step_b1,

  // lookup results
  input  logic         t1a_hit,
  input  logic [11:0]  t1a_code,
  input  logic         t1b_hit,
  input  logic [11:0]  t1b_code,
  input  logic         t2_hit,
  input  logic [11:0]  t2_code,

  // entries
  output logic         restart,
  output logic         primary_enable,
  output logic         primary_from_result,
  output logic         secondary_enable,
  output logic [11:0]  secondary_code,
  output logic         pair_enable,
  output logic         pair_from_parent,
  output logic [11:0]  entry_code
);

  localparam int FIFO_DEPTH = 4;

  logic       start;
  logic       start_end;
  logic       room;
  logic [2:0] reserved;

  // step sequencing
  assign room = reserved <= 3'd2;
  assign tok_ready = ~step_a & room;
  assign start = tok_valid & tok_ready;
  assign lookup_start = start & ~tok_first & (tok_nbytes != 2'd0);
  assign lookup_pair = tok_nbytes[1];
  assign next_b0 = tok_b0;
  assign next_b1 = tok_b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_a <= 1'b0;
      step_b <= 1'b0;
    end else begin
      step_a <= step_start;
      step_b <= step_a;
    end
  end

  // a strip may close with a token that carries no byte, which needs only the final codes
  assign start_end = start & ~tok_first & (tok_nbytes == 2'd0);
  assign step_start = start & ~start_end;

  // token of this step
  logic [1:0] step_nbytes;
  logic       step_first;
  logic       step_last;

  always_ff @(posedge clk) begin
    if (start) begin
      step_b0 <= tok_b0;
      step_b1 <= tok_b1;
      step_nbytes <= tok_nbytes;
      step_first <= tok_first;
      step_last <= tok_last;
    end
  end

  // string state
  logic [11:0] step_w;
  logic [11:0] next_w;
  logic [11:0] next_free;
  logic        parent_known;

  // cycle A: conditions that do not wait for the lookups
  logic       same_step;
  logic       code_last;
  logic       code_near;
  logic [3:0] width_now;
  logic [3:0] width_after;

  always_ff @(posedge clk) begin
    if (step_a) begin
      same_step <= step_w == {4'd0, step_b0} && step_b1 == step_b0;
      code_last <= next_free == CODE_LAST;
      code_near <= next_free == CODE_LAST - 12'd1;
      width_now <= code_width(next_free);
      width_after <= code_width(next_free + 12'd1);
    end
  end

  // cycle B: step table
  logic single;
  logic pair;
  logic row_pair;
  logic row_extend;
  logic row_string;
  logic row_literal;
  logic single_hit;
  logic single_miss;
  logic emits_code;
  logic emits;

  assign single = ~step_first & (step_nbytes == 2'd1);
  assign pair = ~step_first & step_nbytes[1];
  assign row_pair = pair & t2_hit;
  assign row_extend = pair & ~t2_hit & t1a_hit;
  assign row_string = pair & ~t2_hit & ~t1a_hit & (t1b_hit | same_step);
  assign row_literal = pair & ~t2_hit & ~t1a_hit & ~t1b_hit & ~same_step;
  assign single_hit = single & t1a_hit;
  assign single_miss = single & ~t1a_hit;
  assign emits_code = single_miss | row_extend | row_string | row_literal;
  assign emits = step_first | emits_code;

  // next string, one-hot select
  logic select_pair;
  logic select_string;
  logic select_created;
  logic select_second;
  logic select_result;
  logic select_first;
  logic select_hold;

  assign select_pair = step_b & row_pair;
  assign select_string = step_b & row_string & ~code_last & t1b_hit;
  assign select_created = step_b & row_string & ~code_last & ~t1b_hit;
  assign select_second = step_b & ((pair & ~t2_hit & ~(row_string & ~code_last)) | (step_first & step_nbytes[1]));
  assign select_result = step_b & single_hit;
  assign select_first = step_b & (single_miss | (step_first & ~step_nbytes[1]));
  assign select_hold = ~step_b;

  always_comb begin
    next_w = ({12{select_pair}} & t2_code)
           | ({12{select_string}} & t1b_code)
           | ({12{select_created}} & next_free)
           | ({12{select_second}} & {4'd0, step_b1})
           | ({12{select_result}} & t1a_code)
           | ({12{select_first}} & {4'd0, step_b0})
           | ({12{select_hold}} & step_w);
  end

  assign next_w_low = next_w[9:0];
  assign step_w_high = step_w[11:10];

  // restart and entries
  assign restart = step_first | (code_last & emits_code) | (code_near & row_literal);
  assign primary_enable = (~code_last & (single_miss | row_extend | row_string)) | (row_literal & ~code_last & ~code_near);
  assign primary_from_result = row_extend;
  assign secondary_enable = (step_first & step_nbytes[1]) | (row_string & code_last) | (row_literal & ~code_near);
  assign secondary_code = restart ? CODE_FIRST : next_free + 12'd1;
  assign pair_enable = (row_extend & ~code_last) | ((row_string | (row_literal & ~code_near)) & ~code_last & parent_known);
  assign pair_from_parent = ~row_extend;
  assign entry_code = next_free;

  // next free code
  logic [11:0] free_after;

  always_comb begin
    if (step_first) begin
      free_after = step_nbytes[1] ? CODE_FIRST + 12'd1 : CODE_FIRST;
    end else if (row_pair || single_hit) begin
      free_after = next_free;
    end else if (code_last) begin
      free_after = (row_string || row_literal) ? CODE_FIRST + 12'd1 : CODE_FIRST;
    end else if (row_literal) begin
      free_after = code_near ? CODE_FIRST : next_free + 12'd2;
    end else begin
      free_after = next_free + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_b) begin
      step_w <= next_w;
      next_free <= free_after;
      parent_known <= (row_pair & t1a_hit) | (row_string & ~code_last);
      step_parent <= row_pair ? t1a_code : {4'd0, step_b0};
      step_parent_last <= step_b1;
    end
  end

  // codes of the step
  logic [2:0][11:0] step_code;
  logic [2:0][3:0]  step_width;

  always_comb begin
    step_code = '0;
    step_width = '0;
    if (step_first) begin
      step_code[0] = CODE_CLEAR;
      step_width[0] = 4'd9;
    end else if (emits_code) begin
      step_code[0] = row_extend ? t1a_code : step_w;
      step_width[0] = width_now;
    end
    if (step_first && step_nbytes == 2'd0) begin
      step_code[1] = CODE_EOI;
      step_width[1] = 4'd9;
    end else if (step_first && step_nbytes[1]) begin
      step_code[1] = {4'd0, step_b0};
      step_width[1] = 4'd9;
    end else if (emits_code && code_last) begin
      step_code[1] = CODE_CLEAR;
      step_width[1] = 4'd12;
    end else if (row_literal) begin
      step_code[1] = {4'd0, step_b0};
      step_width[1] = width_after;
    end
    if ((row_string || row_literal) && code_last) begin
      step_code[2] = {4'd0, step_b0};
      step_width[2] = 4'd9;
    end else if (row_literal && code_near) begin
      step_code[2] = CODE_CLEAR;
      step_width[2] = 4'd12;
    end
  end

  // codes of the strip's end, from the state the last step left
  logic [2:0][11:0] final_code;
  logic [2:0][3:0]  final_width;
  logic             final_clear;

  assign final_clear = next_free == CODE_LAST;

  always_comb begin
    final_code[0] = step_w;
    final_width[0] = code_width(next_free);
    final_code[1] = final_clear ? CODE_CLEAR : CODE_EOI;
    final_width[1] = final_clear ? 4'd12 : code_width(next_free + 12'd1);
    final_code[2] = CODE_EOI;
    final_width[2] = final_clear ? 4'd9 : 4'd0;
  end

  // a step's chunk is formatted in its cycle B, the final chunk in the next cycle
  logic             final_pending;
  logic             push;
  logic             push_last;
  logic [2:0][11:0] codes;
  logic [2:0][3:0]  widths;
  logic [2:0][11:0] aligned;
  logic [5:0]       second;
  logic [5:0]       third;
  logic [47:0]      format_bits;
  logic [5:0]       format_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_pending <= 1'b0;
    end else begin
      final_pending <= (step_b & step_last & (step_nbytes != 2'd0)) | start_end;
    end
  end

  assign push = (step_b & emits) | final_pending;
  assign push_last = step_b ? step_first & (step_nbytes == 2'd0) : 1'b1;
  assign codes = step_b ? step_code : final_code;
  assign widths = step_b ? step_width : final_width;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      aligned[i] = codes[i] << (4'd12 - widths[i]);
    end
    second = {2'd0, widths[0]};
    third = second + {2'd0, widths[1]};
    format_len = third + {2'd0, widths[2]};
    format_bits = {aligned[0], 36'd0} | ({aligned[1], 36'd0} >> second) | ({aligned[2], 36'd0} >> third);
  end

  // chunk queue
  logic [FIFO_DEPTH-1:0][47:0] fifo_bits;
  logic [FIFO_DEPTH-1:0][5:0]  fifo_len;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [1:0]                  fifo_head;
  logic [1:0]                  fifo_tail;
  logic [2:0]                  fifo_count;
  logic                        pop;

  assign pop = chunk_valid & chunk_ready;
  assign chunk_valid = fifo_count != 3'd0;
  assign chunk_bits = fifo_bits[fifo_head];
  assign chunk_len = fifo_len[fifo_head];
  assign chunk_last = fifo_last[fifo_head];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_bits[fifo_tail] <= format_bits;
      fifo_len[fifo_tail] <= format_len;
      fifo_last[fifo_tail] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // a step starts only when its chunks, and those of every step before it, have room in the queue
  logic [2:0] reserve;
  logic [2:0] release_count;

  assign reserve = start ? ((tok_last && tok_nbytes != 2'd0) ? 3'd2 : 3'd1) : 3'd0;
  assign release_count = {2'd0, pop} + {2'd0, step_b & ~emits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + reserve - release_count;
    end
  end

  // busy
  logic strip_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_open <= 1'b0;
    end else if (start) begin
      strip_open <= ~tok_last;
    end
  end

  assign engine_busy = strip_open | step_a | step_b | final_pending | chunk_valid;

endmodule

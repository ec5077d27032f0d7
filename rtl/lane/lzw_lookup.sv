module lzw_lookup
  import lzw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // step sequencing
  input  logic         step_a,
  input  logic         step_b,
  input  logic         step_start,
  input  logic         lookup_start,
  input  logic         lookup_pair,

  // keys of the next step, valid while lookup_start
  input  logic [9:0]   next_w_low,
  input  logic [7:0]   next_b0,
  input  logic [7:0]   next_b1,

  // keys of this step
  input  logic [1:0]   step_w_high,
  input  logic [11:0]  step_parent,
  input  logic [7:0]   step_parent_last,
  input  logic [7:0]   step_b0,
  input  logic [7:0]   step_b1,

  // lookup results, registered at the end of cycle A
  output logic         t1a_hit,
  output logic [11:0]  t1a_code,
  output logic         t1b_hit,
  output logic [11:0]  t1b_code,
  output logic         t2_hit,
  output logic [11:0]  t2_code,

  // entries of this step, in cycle B
  input  logic         restart,
  input  logic         primary_enable,
  input  logic         primary_from_result,
  input  logic         secondary_enable,
  input  logic [11:0]  secondary_code,
  input  logic         pair_enable,
  input  logic         pair_from_parent,
  input  logic [11:0]  entry_code,

  // memory test access
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [SRAMS*ROW_BITS-1:0] sram_rdata
);

  // next step's row addresses
  logic [9:0] next_t1a_index;
  logic [9:0] next_t1b_index;
  logic [9:0] next_t2_index;

  assign next_t1a_index = t1_index(next_w_low, next_b0);
  assign next_t1b_index = t1_index({2'd0, next_b0}, next_b1);
  assign next_t2_index = t2_index(next_w_low, next_b0, next_b1);

  // this step's keys
  logic [9:0]  t1a_index;
  logic [9:0]  t1b_index;
  logic [9:0]  t2_index_now;
  logic [9:0]  parent_index;
  logic [9:0]  t1a_check;
  logic [9:0]  t1b_check;
  logic [17:0] t2_check_now;
  logic [17:0] parent_check;

  always_ff @(posedge clk) begin
    if (step_start) begin
      t1a_index <= next_t1a_index;
      t1b_index <= next_t1b_index;
      t2_index_now <= next_t2_index;
    end
  end

  assign parent_index = t2_index(step_parent[9:0], step_parent_last, step_b0);
  assign t1a_check = t1_check(step_w_high, step_b0);
  assign t1b_check = t1_check(2'd0, step_b1);
  assign t2_check_now = t2_check(step_w_high, step_b0, step_b1);
  assign parent_check = t2_check(step_parent[11:10], step_parent_last, step_b0);

  // lookup results before the end of cycle A
  logic [1:0][1:0]        t1_override;
  logic [1:0][1:0]        t1_match;
  logic [1:0][1:0][11:0]  t1_bypass_code;
  logic [1:0][21:0]       t1_bypass_way0;
  logic [1:0]             t2_override;
  logic [1:0]             t2_match;
  logic [1:0][11:0]       t2_bypass_code;
  logic [29:0]            t2_bypass_way0;
  logic [1:0]             t1a_way_match;
  logic [1:0][11:0]       t1a_way_code;
  logic [21:0]            t1a_way0_next;
  logic [1:0]             t1b_way_match;
  logic [1:0][11:0]       t1b_way_code;
  logic [21:0]            t1b_way0_next;
  logic [1:0]             t2_way_match;
  logic [1:0][11:0]       t2_way_code;
  logic [29:0]            t2_way0_next;
  logic                   t1a_first;
  logic                   t1a_hit_next;
  logic                   t1b_first;
  logic                   t1b_hit_next;
  logic                   t2_first;
  logic                   t2_hit_next;

  // queues
  logic [3:0]        t1_op_valid;
  logic [3:0]        t1_op_write;
  logic [3:0][7:0]   t1_op_address;
  logic [3:0][63:0]  t1_op_wdata;
  logic [3:0]        t2_op_valid;
  logic [3:0]        t2_op_write;
  logic [3:0][7:0]   t2_op_address;
  logic [3:0][63:0]  t2_op_wdata;

  // memories
  logic [3:0]        t1a_ce;
  logic [3:0]        t1a_we;
  logic [3:0][7:0]   t1a_addr;
  logic [3:0][63:0]  t1a_wdata;
  logic [3:0][63:0]  t1a_rdata;
  logic [3:0]        t1b_ce;
  logic [3:0]        t1b_we;
  logic [3:0][7:0]   t1b_addr;
  logic [3:0][63:0]  t1b_wdata;
  logic [3:0][63:0]  t1b_rdata;
  logic [3:0]        t2_ce;
  logic [3:0]        t2_we;
  logic [3:0][7:0]   t2_addr;
  logic [3:0][63:0]  t2_wdata;
  logic [3:0][63:0]  t2_rdata;

  // lookups read at the step's first edge, queue operations use the second; only the addressed bank is enabled
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (bist_active) begin
        t1a_ce[b] = bist_ce;
        t1a_we[b] = bist_we;
        t1a_addr[b] = bist_addr;
        t1a_wdata[b] = bist_wdata;
        t1b_ce[b] = bist_ce;
        t1b_we[b] = bist_we;
        t1b_addr[b] = bist_addr;
        t1b_wdata[b] = bist_wdata;
        t2_ce[b] = bist_ce;
        t2_we[b] = bist_we;
        t2_addr[b] = bist_addr;
        t2_wdata[b] = bist_wdata;
      end else if (step_a) begin
        t1a_ce[b] = t1_op_valid[b];
        t1a_we[b] = t1_op_write[b];
        t1a_addr[b] = t1_op_address[b];
        t1a_wdata[b] = t1_op_wdata[b];
        t1b_ce[b] = t1_op_valid[b] & t1_op_write[b];
        t1b_we[b] = t1_op_write[b];
        t1b_addr[b] = t1_op_address[b];
        t1b_wdata[b] = t1_op_wdata[b];
        t2_ce[b] = t2_op_valid[b];
        t2_we[b] = t2_op_write[b];
        t2_addr[b] = t2_op_address[b];
        t2_wdata[b] = t2_op_wdata[b];
      end else begin
        t1a_ce[b] = lookup_start & (next_t1a_index[1:0] == 2'(b));
        t1a_we[b] = 1'b0;
        t1a_addr[b] = next_t1a_index[9:2];
        t1a_wdata[b] = t1_op_wdata[b];
        t1b_ce[b] = lookup_start & lookup_pair & (next_t1b_index[1:0] == 2'(b));
        t1b_we[b] = 1'b0;
        t1b_addr[b] = next_t1b_index[9:2];
        t1b_wdata[b] = t1_op_wdata[b];
        t2_ce[b] = lookup_start & lookup_pair & (next_t2_index[1:0] == 2'(b));
        t2_we[b] = 1'b0;
        t2_addr[b] = next_t2_index[9:2];
        t2_wdata[b] = t2_op_wdata[b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lzw_sram u_t1a (
      .clk   (clk),
      .ce    (t1a_ce[b]),
      .we    (t1a_we[b]),
      .addr  (t1a_addr[b]),
      .wdata (t1a_wdata[b]),
      .rdata (t1a_rdata[b])
    );

    lzw_sram u_t1b (
      .clk   (clk),
      .ce    (t1b_ce[b]),
      .we    (t1b_we[b]),
      .addr  (t1b_addr[b]),
      .wdata (t1b_wdata[b]),
      .rdata (t1b_rdata[b])
    );

    lzw_sram u_t2 (
      .clk   (clk),
      .ce    (t2_ce[b]),
      .we    (t2_we[b]),
      .addr  (t2_addr[b]),
      .wdata (t2_wdata[b]),
      .rdata (t2_rdata[b])
    );
  end

  assign sram_rdata = {t2_rdata, t1b_rdata, t1a_rdata};

  // valid bits: the first T1 port and the T2 port read this step's lookup buckets in cycle A and the buckets of
  // the entries that were not looked up in cycle B
  logic [1:0]       t1_read_valid;
  logic [1:0]       t1b_valid;
  logic [1:0]       t2_read_valid;
  logic [9:0]       t1_read_index;
  logic [9:0]       t2_read_index;
  logic [1:0][9:0]  t1_entry_index;
  logic [1:0]       t1_entry_enable;
  logic [9:0]       t2_entry_index;
  logic [1:0]       t1_flight_valid;
  logic [1:0][9:0]  t1_flight_index;
  logic [1:0]       t1_flight_way;
  logic             t2_flight_valid;
  logic [9:0]       t2_flight_index;
  logic             t2_flight_way;
  logic             clear;

  always_ff @(posedge clk) begin
    if (step_start) begin
      t1_read_index <= next_t1a_index;
      t2_read_index <= next_t2_index;
    end else if (step_a) begin
      t1_read_index <= t1a_first ? t1_index(t1a_way_code[0][9:0], step_b1) : t1_index(t1a_way_code[1][9:0], step_b1);
      t2_read_index <= parent_index;
    end
  end

  // A restart clears the valid bits at the end of its step, but a step's new valid bits reach the flip-flops at
  // the next step's middle edge from the registers of its entries in flight, to keep the drop decisions off the
  // clock-gate enables and the 4096 data pins. Reads in between see them through the array's bypass.
  assign clear = step_b & restart;

  lzw_valid_array #(
    .SET_PORTS  (2),
    .READ_PORTS (2)
  ) u_t1_valid (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .update     (step_a),
    .set_valid  (t1_flight_valid),
    .set_index  (t1_flight_index),
    .set_way    (t1_flight_way),
    .read_index ({t1b_index, t1_read_index}),
    .read_valid ({t1b_valid, t1_read_valid})
  );

  lzw_valid_array #(
    .SET_PORTS  (1),
    .READ_PORTS (1)
  ) u_t2_valid (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .update     (step_a),
    .set_valid  (t2_flight_valid),
    .set_index  (t2_flight_index),
    .set_way    (t2_flight_way),
    .read_index (t2_read_index),
    .read_valid (t2_read_valid)
  );

  // bypass and row compares

  lzw_bucket_compare #(
    .CHECK_BITS (T1_CHECK_BITS)
  ) u_t1a_compare (
    .row             (t1a_rdata[t1a_index[1:0]]),
    .check           (t1a_check),
    .bypass_override (t1_override[0]),
    .bypass_match    (t1_match[0]),
    .bypass_code     (t1_bypass_code[0]),
    .bypass_way0     (t1_bypass_way0[0]),
    .way_match       (t1a_way_match),
    .way_code        (t1a_way_code),
    .way0            (t1a_way0_next)
  );

  lzw_bucket_compare #(
    .CHECK_BITS (T1_CHECK_BITS)
  ) u_t1b_compare (
    .row             (t1b_rdata[t1b_index[1:0]]),
    .check           (t1b_check),
    .bypass_override (t1_override[1]),
    .bypass_match    (t1_match[1]),
    .bypass_code     (t1_bypass_code[1]),
    .bypass_way0     (t1_bypass_way0[1]),
    .way_match       (t1b_way_match),
    .way_code        (t1b_way_code),
    .way0            (t1b_way0_next)
  );

  lzw_bucket_compare #(
    .CHECK_BITS (T2_CHECK_BITS)
  ) u_t2_compare (
    .row             (t2_rdata[t2_index_now[1:0]]),
    .check           (t2_check_now),
    .bypass_override (t2_override),
    .bypass_match    (t2_match),
    .bypass_code     (t2_bypass_code),
    .bypass_way0     (t2_bypass_way0),
    .way_match       (t2_way_match),
    .way_code        (t2_way_code),
    .way0            (t2_way0_next)
  );

  // valid bits last, way 0 first since a key can sit in both ways after drops
  assign t1a_first = t1_read_valid[0] & t1a_way_match[0];
  assign t1a_hit_next = t1a_first | (t1_read_valid[1] & t1a_way_match[1]);
  assign t1b_first = t1b_valid[0] & t1b_way_match[0];
  assign t1b_hit_next = t1b_first | (t1b_valid[1] & t1b_way_match[1]);
  assign t2_first = t2_read_valid[0] & t2_way_match[0];
  assign t2_hit_next = t2_first | (t2_read_valid[1] & t2_way_match[1]);

  // results at the end of cycle A
  logic [21:0] t1a_way0;
  logic [21:0] t1b_way0;
  logic [29:0] t2_way0;
  logic [1:0]  t1a_valid_held;
  logic [1:0]  t1b_valid_held;
  logic [1:0]  t2_valid_held;

  always_ff @(posedge clk) begin
    if (step_a) begin
      t1a_hit <= t1a_hit_next;
      t1a_code <= t1a_first ? t1a_way_code[0] : t1a_way_code[1];
      t1a_way0 <= t1a_way0_next;
      t1b_hit <= t1b_hit_next;
      t1b_code <= t1b_first ? t1b_way_code[0] : t1b_way_code[1];
      t1b_way0 <= t1b_way0_next;
      t2_hit <= t2_hit_next;
      t2_code <= t2_first ? t2_way_code[0] : t2_way_code[1];
      t2_way0 <= t2_way0_next;
      t1a_valid_held <= t1_read_valid;
      t1b_valid_held <= t1b_valid;
      t2_valid_held <= t2_read_valid;
    end
  end

  // entries
  logic [1:0][9:0]   t1_entry_check;
  logic [1:0][11:0]  t1_entry_code;
  logic [1:0]        t1_entry_known;
  logic [1:0][21:0]  t1_entry_way0;
  logic [1:0][1:0]   t1_entry_bucket;
  logic [17:0]       t2_entry_check;

  always_comb begin
    t1_entry_enable[0] = primary_enable;
    t1_entry_index[0] = primary_from_result ? t1_read_index : t1a_index;
    t1_entry_check[0] = primary_from_result ? t1_check(t1a_code[11:10], step_b1) : t1a_check;
    t1_entry_code[0] = entry_code;
    t1_entry_known[0] = ~primary_from_result;
    t1_entry_way0[0] = t1a_way0;
    t1_entry_bucket[0] = primary_from_result ? t1_read_valid : t1a_valid_held;

    t1_entry_enable[1] = secondary_enable;
    t1_entry_index[1] = t1b_index;
    t1_entry_check[1] = t1b_check;
    t1_entry_code[1] = secondary_code;
    t1_entry_known[1] = 1'b1;
    t1_entry_way0[1] = t1b_way0;
    t1_entry_bucket[1] = t1b_valid_held;

    t2_entry_index = pair_from_parent ? t2_read_index : t2_index_now;
    t2_entry_check = pair_from_parent ? parent_check : t2_check_now;
  end

  lzw_insert_queue #(
    .CHECK_BITS (T1_CHECK_BITS),
    .ENTRIES    (2),
    .LOOKUPS    (2)
  ) u_t1_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .step_a             (step_a),
    .step_b             (step_b),
    .op_valid           (t1_op_valid),
    .op_write           (t1_op_write),
    .op_address         (t1_op_address),
    .op_wdata           (t1_op_wdata),
    .read_data          (t1a_rdata),
    .lookup_index       ({t1b_index, t1a_index}),
    .lookup_check       ({t1b_check, t1a_check}),
    .lookup_override    (t1_override),
    .lookup_match       (t1_match),
    .lookup_code        (t1_bypass_code),
    .lookup_way0        (t1_bypass_way0),
    .restart            (restart),
    .entry_enable       (t1_entry_enable),
    .entry_index        (t1_entry_index),
    .entry_check        (t1_entry_check),
    .entry_code         (t1_entry_code),
    .entry_known        (t1_entry_known),
    .entry_way0         (t1_entry_way0),
    .entry_bucket_valid (t1_entry_bucket),
    .flight_valid       (t1_flight_valid),
    .flight_index       (t1_flight_index),
    .flight_way         (t1_flight_way)
  );

  lzw_insert_queue #(
    .CHECK_BITS (T2_CHECK_BITS),
    .ENTRIES    (1),
    .LOOKUPS    (1)
  ) u_t2_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .step_a             (step_a),
    .step_b             (step_b),
    .op_valid           (t2_op_valid),
    .op_write           (t2_op_write),
    .op_address         (t2_op_address),
    .op_wdata           (t2_op_wdata),
    .read_data          (t2_rdata),
    .lookup_index       (t2_index_now),
    .lookup_check       (t2_check_now),
    .lookup_override    (t2_override),
    .lookup_match       (t2_match),
    .lookup_code        (t2_bypass_code),
    .lookup_way0        (t2_bypass_way0),
    .restart            (restart),
    .entry_enable       (pair_enable),
    .entry_index        (t2_entry_index),
    .entry_check        (t2_entry_check),
    .entry_code         (entry_code),
    .entry_known        (~pair_from_parent),
    .entry_way0         (t2_way0),
    .entry_bucket_valid (pair_from_parent ? t2_read_valid : t2_valid_held),
    .flight_valid       (t2_flight_valid),
    .flight_index       (t2_flight_index),
    .flight_way         (t2_flight_way)
  );

endmodule

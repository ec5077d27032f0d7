module lzw_insert_queue
  import lzw_pkg::*;
#(
  parameter int CHECK_BITS = 10,
  parameter int ENTRIES = 2,
  parameter int LOOKUPS = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    step_a,
  input  logic                                    step_b,

  // bank operations at the end of cycle A
  output logic [3:0]                              op_valid,
  output logic [3:0]                              op_write,
  output logic [3:0][7:0]                         op_address,
  output logic [3:0][63:0]                        op_wdata,
  input  logic [3:0][63:0]                        read_data,

  // bypass for the lookups of this step
  input  logic [LOOKUPS-1:0][9:0]                 lookup_index,
  input  logic [LOOKUPS-1:0][CHECK_BITS-1:0]      lookup_check,
  output logic [LOOKUPS-1:0][1:0]                 lookup_override,
  output logic [LOOKUPS-1:0][1:0]                 lookup_match,
  output logic [LOOKUPS-1:0][1:0][11:0]           lookup_code,
  output logic [LOOKUPS-1:0][CHECK_BITS+11:0]     lookup_way0,

  // entries created in cycle B
  input  logic                                    restart,
  input  logic [ENTRIES-1:0]                      entry_enable,
  input  logic [ENTRIES-1:0][9:0]                 entry_index,
  input  logic [ENTRIES-1:0][CHECK_BITS-1:0]      entry_check,
  input  logic [ENTRIES-1:0][11:0]                entry_code,
  input  logic [ENTRIES-1:0]                      entry_known,
  input  logic [ENTRIES-1:0][CHECK_BITS+11:0]     entry_way0,
  input  logic [ENTRIES-1:0][1:0]                 entry_bucket_valid,

  // entries of the previous step
  output logic [ENTRIES-1:0]                      flight_valid,
  output logic [ENTRIES-1:0][9:0]                 flight_index,
  output logic [ENTRIES-1:0]                      flight_way
);

  localparam int DATA_BITS = CHECK_BITS + CODE_BITS;

  // slots
  logic [SLOTS-1:0]                          slot_valid;
  logic [SLOTS-1:0][9:0]                     slot_index;
  logic [SLOTS-1:0][1:0][DATA_BITS-1:0]      slot_image;
  logic [SLOTS-1:0][1:0]                     slot_new;
  logic [SLOTS-1:0]                          slot_need_read;
  logic [SLOTS-1:0]                          slot_reading;
  logic [SLOTS-1:0][SLOTS-1:0]               slot_older;

  // entries of the previous step
  logic [ENTRIES-1:0]                        flight_alloc;
  logic [ENTRIES-1:0][SLOTS-1:0]             flight_target;
  logic [ENTRIES-1:0][DATA_BITS-1:0]         flight_data;
  logic [ENTRIES-1:0][DATA_BITS-1:0]         flight_way0;
  logic [ENTRIES-1:0]                        flight_need_read;

  // bank operation select
  logic [SLOTS-1:0] merge_target;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] selected;

  always_comb begin
    merge_target = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (flight_valid[e] && !flight_alloc[e]) begin
        merge_target = merge_target | flight_target[e];
      end
    end
  end

  // a slot that an entry of the previous step joins at the end of this cycle keeps its turn, so that no write or
  // free races the merge
  assign eligible = slot_valid & ~merge_target;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      selected[s] = eligible[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && eligible[t] && slot_index[t][1:0] == slot_index[s][1:0] && slot_older[t][s]) begin
          selected[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      op_valid[b] = 1'b0;
      op_write[b] = 1'b0;
      op_address[b] = '0;
      op_wdata[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (selected[s] && slot_index[s][1:0] == 2'(b)) begin
          op_valid[b] = step_a;
          op_write[b] = op_write[b] | ~slot_need_read[s];
          op_address[b] = op_address[b] | slot_index[s][9:2];
          op_wdata[b][DATA_BITS-1:0] = op_wdata[b][DATA_BITS-1:0] | slot_image[s][0];
          op_wdata[b][WAY_BITS +: DATA_BITS] = op_wdata[b][WAY_BITS +: DATA_BITS] | slot_image[s][1];
        end
      end
    end
  end

  // bypass compares, index and check of every source side by side
  always_comb begin
    logic hit;

    for (int l = 0; l < LOOKUPS; l++) begin
      for (int w = 0; w < 2; w++) begin
        lookup_override[l][w] = 1'b0;
        lookup_match[l][w] = 1'b0;
        lookup_code[l][w] = '0;
        if (w == 0) begin
          lookup_way0[l] = '0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          hit = slot_valid[s] && slot_new[s][w] && slot_index[s] == lookup_index[l];
          lookup_override[l][w] = lookup_override[l][w] | hit;
          lookup_match[l][w] = lookup_match[l][w] | (hit && slot_image[s][w][DATA_BITS-1:CODE_BITS] == lookup_check[l]);
          lookup_code[l][w] = lookup_code[l][w] | ({CODE_BITS{hit}} & slot_image[s][w][CODE_BITS-1:0]);
          if (w == 0) begin
            lookup_way0[l] = lookup_way0[l] | ({DATA_BITS{hit}} & slot_image[s][w]);
          end
        end
        for (int e = 0; e < ENTRIES; e++) begin
          hit = flight_valid[e] && flight_way[e] == w[0] && flight_index[e] == lookup_index[l];
          lookup_override[l][w] = lookup_override[l][w] | hit;
          lookup_match[l][w] = lookup_match[l][w] | (hit && flight_data[e][DATA_BITS-1:CODE_BITS] == lookup_check[l]);
          lookup_code[l][w] = lookup_code[l][w] | ({CODE_BITS{hit}} & flight_data[e][CODE_BITS-1:0]);
          if (w == 0) begin
            lookup_way0[l] = lookup_way0[l] | ({DATA_BITS{hit}} & flight_data[e]);
          end
        end
      end
    end
  end

  // entry creation
  logic [ENTRIES-1:0]            entry_set;
  logic [ENTRIES-1:0]            entry_way;
  logic [ENTRIES-1:0]            create_alloc;
  logic [ENTRIES-1:0][SLOTS-1:0] create_target;
  logic [ENTRIES-1:0]            create_need_read;

  always_comb begin
    logic [SLOTS-1:0]              existing;
    logic [SLOTS-1:0]              occupied;
    logic [1:0]                    bucket;
    logic [SLOTS-1:0]              match;
    logic [SLOTS-1:0]              free;
    logic                          join_claim;
    logic [SLOTS-1:0]              claim_target;
    logic [ENTRIES-1:0]            set;
    logic [ENTRIES-1:0]            way;
    logic [ENTRIES-1:0]            alloc;
    logic [ENTRIES-1:0][SLOTS-1:0] target;

    existing = restart ? '0 : slot_valid;
    occupied = existing;
    set = '0;
    way = '0;
    alloc = '0;
    target = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bucket = restart ? 2'b00 : entry_bucket_valid[e];
      join_claim = 1'b0;
      claim_target = '0;
      for (int j = 0; j < e; j++) begin
        if (set[j] && entry_index[j] == entry_index[e]) begin
          bucket[way[j]] = 1'b1;
          if (alloc[j]) begin
            join_claim = 1'b1;
            claim_target = target[j];
          end
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        match[s] = existing[s] && slot_index[s] == entry_index[e];
      end
      free = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!occupied[s]) begin
          free = '0;
          free[s] = 1'b1;
        end
      end
      way[e] = bucket[0];
      create_need_read[e] = bucket[0] & ~entry_known[e];
      if (!entry_enable[e] || (bucket[0] && bucket[1])) begin
        set[e] = 1'b0;
      end else if (match != '0) begin
        set[e] = 1'b1;
        target[e] = match;
      end else if (join_claim) begin
        set[e] = 1'b1;
        target[e] = claim_target;
      end else begin
        set[e] = free != '0;
        alloc[e] = free != '0;
        target[e] = free;
      end
      if (alloc[e]) begin
        occupied = occupied | target[e];
      end
    end
    entry_set = set;
    entry_way = way;
    create_alloc = alloc;
    create_target = target;
  end

  // slot state
  logic [SLOTS-1:0]                     next_valid;
  logic [SLOTS-1:0][9:0]                next_index;
  logic [SLOTS-1:0][1:0][DATA_BITS-1:0] next_image;
  logic [SLOTS-1:0][1:0]                next_new;
  logic [SLOTS-1:0]                     next_need_read;
  logic [SLOTS-1:0]                     next_reading;
  logic [SLOTS-1:0][SLOTS-1:0]          next_older;

  always_comb begin
    logic [SLOTS-1:0] allocated;
    logic [SLOTS-1:0] second;

    next_valid = slot_valid;
    next_index = slot_index;
    next_image = slot_image;
    next_new = slot_new;
    next_need_read = slot_need_read;
    next_reading = slot_reading;
    next_older = slot_older;
    allocated = '0;
    second = '0;

    // bank operations and merge of the previous step's entries
    if (step_a) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (selected[s] && !slot_need_read[s]) begin
          next_valid[s] = 1'b0;
        end
        if (selected[s] && slot_need_read[s]) begin
          next_reading[s] = 1'b1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (flight_valid[e] && flight_target[e][s]) begin
            if (flight_alloc[e]) begin
              next_valid[s] = 1'b1;
              next_index[s] = flight_index[e];
              next_need_read[s] = flight_need_read[e];
              next_new[s] = '0;
              next_image[s][~flight_way[e]] = flight_way0[e];
              if (allocated != '0) begin
                second[s] = 1'b1;
              end
              allocated[s] = 1'b1;
            end
            next_new[s][flight_way[e]] = 1'b1;
            next_image[s][flight_way[e]] = flight_data[e];
          end
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = 0; t < SLOTS; t++) begin
          if (allocated[t] && !allocated[s]) begin
            next_older[s][t] = 1'b1;
          end
          if (allocated[s] && !allocated[t]) begin
            next_older[s][t] = 1'b0;
          end
          if (allocated[s] && allocated[t]) begin
            next_older[s][t] = second[t] && !second[s];
          end
        end
      end
    end

    // read for modify fills the ways that no entry wrote
    if (step_b) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_reading[s]) begin
          for (int w = 0; w < 2; w++) begin
            if (!slot_new[s][w]) begin
              next_image[s][w] = read_data[slot_index[s][1:0]][WAY_BITS*w +: DATA_BITS];
            end
          end
          next_need_read[s] = 1'b0;
          next_reading[s] = 1'b0;
        end
      end
      if (restart) begin
        next_valid = '0;
        next_reading = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_reading <= '0;
    end else begin
      slot_valid <= next_valid;
      slot_reading <= next_reading;
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= next_index;
    slot_image <= next_image;
    slot_new <= next_new;
    slot_need_read <= next_need_read;
    slot_older <= next_older;
  end

  // entries in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (step_b) begin
      flight_valid <= entry_set;
    end
  end

  always_ff @(posedge clk) begin
    if (step_b) begin
      flight_alloc <= create_alloc;
      flight_target <= create_target;
      flight_way <= entry_way;
      flight_index <= entry_index;
      flight_need_read <= create_need_read;
      flight_way0 <= entry_way0;
      for (int e = 0; e < ENTRIES; e++) begin
        flight_data[e] <= {entry_check[e], entry_code[e]};
      end
    end
  end

endmodule

module lzw_valid_array #(
  parameter int SET_PORTS = 2,
  parameter int READ_PORTS = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic                        update,
  input  logic [SET_PORTS-1:0]        set_valid,
  input  logic [SET_PORTS-1:0][9:0]   set_index,
  input  logic [SET_PORTS-1:0]        set_way,
  input  logic [READ_PORTS-1:0][9:0]  read_index,
  output logic [READ_PORTS-1:0][1:0]  read_valid
);

  localparam int GROUPS = 64;
  localparam int GROUP_BUCKETS = 16;

  logic [GROUPS-1:0][2*GROUP_BUCKETS-1:0]    valid_bits;
  logic [GROUPS-1:0][2*GROUP_BUCKETS-1:0]    next_bits;
  logic [GROUPS-1:0]                         group_enable;
  logic [GROUPS-1:0]                         group_clk;
  logic [SET_PORTS-1:0][GROUPS-1:0]          port_group;
  logic [SET_PORTS-1:0][2*GROUP_BUCKETS-1:0] port_bit;

  // set decode
  always_comb begin
    for (int p = 0; p < SET_PORTS; p++) begin
      port_group[p] = '0;
      port_bit[p] = '0;
      port_group[p][set_index[p][9:4]] = set_valid[p];
      port_bit[p][{set_index[p][3:0], set_way[p]}] = 1'b1;
    end
  end

  // group enables and next state
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = clear;
      next_bits[g] = clear ? '0 : valid_bits[g];
      for (int p = 0; p < SET_PORTS; p++) begin
        if (update && port_group[p][g]) begin
          group_enable[g] = 1'b1;
          next_bits[g] = next_bits[g] | port_bit[p];
        end
      end
    end
  end

  // gated bit groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [2*GROUP_BUCKETS-1:0] bits;

    lzw_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      bits <= next_bits[g];
    end

    assign valid_bits[g] = bits;
  end

  // reads see the pending sets as already done
  always_comb begin
    for (int r = 0; r < READ_PORTS; r++) begin
      read_valid[r] = valid_bits[read_index[r][9:4]][{read_index[r][3:0], 1'b0} +: 2];
      for (int p = 0; p < SET_PORTS; p++) begin
        if (set_valid[p] && set_index[p] == read_index[r]) begin
          read_valid[r][set_way[p]] = 1'b1;
        end
      end
    end
  end

endmodule

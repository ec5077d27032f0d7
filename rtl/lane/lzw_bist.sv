module lzw_bist
  import lzw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      start,
  output logic                      done,
  output logic [SRAMS-1:0]          fail,

  output logic                      bist_active,
  output logic                      bist_ce,
  output logic                      bist_we,
  output logic [7:0]                bist_addr,
  output logic [ROW_BITS-1:0]       bist_wdata,
  input  logic [SRAMS*ROW_BITS-1:0] sram_rdata
);

  // The clock stops between runs. It also runs while rst_n is low, because every register
  // here has a synchronous reset.
  logic gated_clk;

  lzw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || bist_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic                     sequencing;
  logic [2:0]               element;
  logic                     second_op;
  logic [7:0] address;

  logic op_read;
  logic op_value;
  logic address_done;
  logic descending;
  logic next_descending;
  logic last_address;

  // read then write in the middle four elements, one operation in the outer two
  always_comb begin
    op_read = !second_op;
    op_value = second_op;
    address_done = second_op;
    descending = 1'b0;
    next_descending = 1'b0;
    case (element)
      WRITE_ZERO: begin
        op_read = 1'b0;
        op_value = 1'b0;
        address_done = 1'b1;
      end
      UP_ZERO_ONE: begin
      end
      UP_ONE_ZERO: begin
        op_value = !second_op;
        next_descending = 1'b1;
      end
      DOWN_ZERO_ONE: begin
        descending = 1'b1;
        next_descending = 1'b1;
      end
      DOWN_ONE_ZERO: begin
        op_value = !second_op;
        descending = 1'b1;
      end
      default: begin
        op_read = 1'b1;
        op_value = 1'b0;
        address_done = 1'b1;
      end
    endcase
  end

  assign last_address = address == (descending ? 8'h00 : 8'hFF);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      element <= WRITE_ZERO;
      second_op <= 1'b0;
      address <= '0;
    end else if (start) begin
      sequencing <= 1'b1;
      element <= WRITE_ZERO;
      second_op <= 1'b0;
      address <= '0;
    end else if (sequencing) begin
      second_op <= !address_done;
      if (address_done) begin
        if (last_address) begin
          sequencing <= element != READ_ZERO;
          element <= element + 3'd1;
          address <= next_descending ? 8'hFF : 8'h00;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // SRAM port, the same for all twelve
  logic write_value;
  logic issue_read;
  logic issue_value;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      bist_ce <= sequencing;
      issue_read <= sequencing && op_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sequencing) begin
      bist_we <= !op_read;
      bist_addr <= address;
      write_value <= op_value;
      issue_value <= op_value;
    end
  end

  assign bist_wdata = {ROW_BITS{write_value}};

  // Read data appear in the cycle after the SRAM edge that follows the issue edge, so the
  // compare runs one stage behind the port registers.
  logic compare_valid;
  logic compare_value;
  logic [SRAMS-1:0] mismatch;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    compare_value <= issue_value;
  end

  for (genvar i = 0; i < SRAMS; i++) begin : g_compare
    assign mismatch[i] = sram_rdata[ROW_BITS*i +: ROW_BITS] != {ROW_BITS{compare_value}};
  end

  // results
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      bist_active <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (compare_valid) begin
        fail <= fail | mismatch;
      end
      if (bist_active && !sequencing && !issue_read && !compare_valid) begin
        bist_active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule

package lzw_pkg;

  // codes
  localparam int CODE_BITS = 12;
  localparam logic [11:0] CODE_CLEAR = 12'd256;
  localparam logic [11:0] CODE_EOI = 12'd257;
  localparam logic [11:0] CODE_FIRST = 12'd258;
  localparam logic [11:0] CODE_LAST = 12'd4093;

  // tables: four banks of 256 two-way buckets, a way holds the code in its low bits and the check above it
  localparam int BANKS = 4;
  localparam int ROW_BITS = 64;
  localparam int WAY_BITS = 32;
  localparam int T1_CHECK_BITS = 10;
  localparam int T2_CHECK_BITS = 18;
  localparam int SLOTS = 4;
  localparam int SRAMS = 12;

  // code chunks
  localparam int CHUNK_BITS = 48;
  localparam int CHUNK_LEN_BITS = 6;

  function automatic logic [9:0] mix1(input logic [7:0] c);
    return {c, 2'b00} ^ {2'b00, c};
  endfunction

  function automatic logic [9:0] mix2(input logic [7:0] c0, input logic [7:0] c1);
    return mix1(c0) ^ {c1[4:0], c1[7:3]};
  endfunction

  // keys: index from the prefix's low ten bits, check from its top two bits and the bytes
  function automatic logic [9:0] t1_index(input logic [9:0] prefix_low, input logic [7:0] c);
    return prefix_low ^ mix1(c);
  endfunction

  function automatic logic [9:0] t1_check(input logic [1:0] prefix_high, input logic [7:0] c);
    return {prefix_high, c};
  endfunction

  function automatic logic [9:0] t2_index(input logic [9:0] prefix_low, input logic [7:0] c0, input logic [7:0] c1);
    return prefix_low ^ mix2(c0, c1);
  endfunction

  function automatic logic [17:0] t2_check(input logic [1:0] prefix_high, input logic [7:0] c0, input logic [7:0] c1);
    return {prefix_high, c0, c1};
  endfunction

  // early change: width while the next free code is n
  function automatic logic [3:0] code_width(input logic [11:0] n);
    logic [3:0] width;
    if (n <= 12'd511) begin
      width = 4'd9;
    end else if (n <= 12'd1023) begin
      width = 4'd10;
    end else if (n <= 12'd2047) begin
      width = 4'd11;
    end else begin
      width = 4'd12;
    end
    return width;
  endfunction

endpackage

package lzw_pkg;

  // codes
  localparam int CODE_BITS = 12;
  localparam logic [11:0] CODE_CLEAR = 12'd256;
  localparam logic [11:0] CODE_EOI = 12'd257;
  localparam logic [11:0] CODE_FIRST = 12'd258;
  localparam logic [11:0] CODE_LAST = 12'd4093;

  // tables
  localparam int INDEX_BITS = 10;
  localparam int BANK_BITS = 2;
  localparam int ROW_ADDR_BITS = 8;
  localparam int BANKS = 4;
  localparam int BUCKETS = 1024;
  localparam int WAYS = 2;
  localparam int WAY_BITS = 32;
  localparam int ROW_BITS = 64;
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

  function automatic logic [9:0] t1_index(input logic [11:0] prefix, input logic [7:0] c);
    return prefix[9:0] ^ mix1(c);
  endfunction

  function automatic logic [9:0] t1_check(input logic [11:0] prefix, input logic [7:0] c);
    return {prefix[11:10], c};
  endfunction

  function automatic logic [9:0] t2_index(input logic [11:0] prefix, input logic [7:0] c0, input logic [7:0] c1);
    return prefix[9:0] ^ mix2(c0, c1);
  endfunction

  function automatic logic [17:0] t2_check(input logic [11:0] prefix, input logic [7:0] c0, input logic [7:0] c1);
    return {prefix[11:10], c0, c1};
  endfunction

  // way layout: code in 11:0, check from bit 12, upper bits zero
  function automatic logic [31:0] t1_way(input logic [11:0] code, input logic [9:0] check);
    return {10'd0, check, code};
  endfunction

  function automatic logic [31:0] t2_way(input logic [11:0] code, input logic [17:0] check);
    return {2'd0, check, code};
  endfunction

  function automatic logic [11:0] way_code(input logic [31:0] way);
    return way[11:0];
  endfunction

  function automatic logic [9:0] t1_way_check(input logic [31:0] way);
    return way[21:12];
  endfunction

  function automatic logic [17:0] t2_way_check(input logic [31:0] way);
    return way[29:12];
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

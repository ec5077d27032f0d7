package grebe_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ring node
  localparam logic [15:0] RING_BASE = 16'h0100;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ISOLATE = 8'h04;
  localparam logic [7:0] REG_LANE_RESET = 8'h08;
  localparam logic [7:0] REG_BIST_START = 8'h0C;
  localparam logic [7:0] REG_BIST_STATE = 8'h10;
  localparam logic [7:0] REG_BIST_REFUSED = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_DROPPED = 8'h1C;
  localparam logic [7:0] REG_ABORTED = 8'h20;
  localparam logic [7:0] REG_BAD_TID = 8'h24;
  localparam logic [7:0] REG_BIST_FAIL = 8'h40;
  localparam logic [7:0] REG_STRIPS_DONE = 8'h80;
  localparam logic [15:0] ID_MAGIC = 16'h4C5A;
  localparam logic [7:0] ID_VERSION = 8'h04;

  localparam int MAX_LANES = 8;
  localparam int TIDS = 16;
  localparam int CODE_CLEAR = 256;
  localparam int CODE_EOI = 257;
  localparam int CODE_FIRST = 258;

  typedef byte unsigned byte_queue_t[$];

  typedef enum int {
    SHAPE_FULL,
    SHAPE_RANDOM,
    SHAPE_SINGLE,
    SHAPE_SPARSE,
    SHAPE_ZERO_LAST,
    SHAPE_LATENCY
  } shape_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic first;
    int serial;
    int gap_before;
  } beat_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic ack;
    logic [15:0] addr;
    logic [31:0] data;
  } frame_t;

  // restarts seen by the decoder, by the step row that caused them
  typedef enum int {
    RESTART_ROW2_4093,
    RESTART_ROW3_4093,
    RESTART_ROW4_4093,
    RESTART_ROW4_4092,
    RESTART_FINAL,
    RESTART_KINDS
  } restart_kind_t;

  int restart_count[RESTART_KINDS];

  // run verdict
  longint cycle;
  int error_count;
  string first_error;

  function automatic void fail(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR at clk cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("INFO at clk cycle %0d: %s", cycle, message);
  endfunction

  // early change: width of a code written while the next free code is n
  function automatic int code_width(int next_code);
    if (next_code <= 511) begin
      return 9;
    end
    if (next_code <= 1023) begin
      return 10;
    end
    if (next_code <= 2047) begin
      return 11;
    end
    return 12;
  endfunction

  function automatic int read_bits(input byte_queue_t stream, input int position, input int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++) begin
      int bit_index;
      bit_index = position + i;
      value = (value << 1) | ((int'(stream[bit_index / 8]) >> (7 - bit_index % 8)) & 1);
    end
    return value;
  endfunction

  // TIFF LZW decoder, independent of the lane's tables. Returns an empty
  // string for a well-formed stream, else what was wrong.
  function automatic string lzw_decode(input byte_queue_t stream, output byte_queue_t data);
    int prefix[4096];
    byte unsigned suffix[4096];
    byte unsigned head[4096];
    byte unsigned scratch[4096];
    int total_bits;
    int position;
    int free_code;
    int previous;
    int previous_start;
    int codes;
    bit ended;

    data.delete();
    for (int i = 0; i < 256; i++) begin
      prefix[i] = -1;
      suffix[i] = byte'(i);
      head[i] = byte'(i);
    end
    total_bits = stream.size() * 8;
    position = 0;
    free_code = CODE_FIRST;
    previous = -1;
    previous_start = 0;
    codes = 0;
    ended = 0;

    while (!ended) begin
      int width;
      int code;
      int length;
      int walk;

      width = code_width(free_code + 1);
      if (position + width > total_bits) begin
        return $sformatf("stream ends at bit %0d without End of Information (%0d bytes decoded)", position, data.size());
      end
      code = read_bits(stream, position, width);
      position += width;
      codes++;

      if (codes == 1 && code != CODE_CLEAR) begin
        return $sformatf("stream starts with code %0d, not Clear", code);
      end
      if (free_code == 4093 && previous >= 0 && code != CODE_CLEAR) begin
        return $sformatf("code %0d at bit %0d where Clear is due (table full)", code, position - width);
      end

      if (code == CODE_CLEAR) begin
        if (codes > 1) begin
          restart_kind_t kind;
          int after;
          int next_code;
          int second_code;
          int pair_first;
          int pair_second;
          bit pair_known;
          kind = RESTART_FINAL;
          after = position;
          next_code = (after + 9 <= total_bits) ? read_bits(stream, after, 9) : CODE_EOI;
          second_code = (after + 18 <= total_bits) ? read_bits(stream, after + 9, 9) : CODE_EOI;
          if (next_code == CODE_EOI) begin
            kind = RESTART_FINAL;
          end else if (data.size() % 2 == 0) begin
            // the code before Clear ended with the previous step
            if (next_code < 256 && (second_code < 256 || second_code == CODE_FIRST)) begin
              pair_first = next_code;
              pair_second = (second_code == CODE_FIRST) ? next_code : second_code;
              pair_known = 0;
              for (int entry = CODE_FIRST; entry < free_code; entry++) begin
                if (prefix[entry] == pair_first && suffix[entry] == byte'(pair_second)) begin
                  pair_known = 1;
                end
              end
              kind = pair_known ? RESTART_ROW3_4093 : RESTART_ROW4_4093;
            end
          end else if (previous >= CODE_FIRST) begin
            kind = RESTART_ROW2_4093;
          end else if (previous_start % 2 == 0) begin
            kind = RESTART_ROW4_4092;
          end
          restart_count[kind]++;
        end
        free_code = CODE_FIRST;
        previous = -1;
        continue;
      end

      if (code == CODE_EOI) begin
        ended = 1;
        continue;
      end

      if (previous < 0) begin
        if (code > 255) begin
          return $sformatf("code %0d follows Clear at bit %0d, a literal is required", code, position - width);
        end
        previous_start = data.size();
        data.push_back(byte'(code));
        previous = code;
        continue;
      end

      if (code > free_code) begin
        return $sformatf("code %0d at bit %0d is beyond the next free code %0d", code, position - width, free_code);
      end

      // new entry: previous string and the first byte of this one
      prefix[free_code] = previous;
      suffix[free_code] = (code == free_code) ? head[previous] : head[code];
      head[free_code] = head[previous];
      free_code++;

      length = 0;
      walk = code;
      while (walk >= 0) begin
        scratch[length] = suffix[walk];
        length++;
        walk = prefix[walk];
      end
      previous_start = data.size();
      for (int i = length - 1; i >= 0; i--) begin
        data.push_back(scratch[i]);
      end
      previous = code;
    end

    if ((total_bits - position) >= 8) begin
      return $sformatf("%0d bytes follow End of Information", (total_bits - position) / 8);
    end
    if (position < total_bits && read_bits(stream, position, total_bits - position) != 0) begin
      return "padding after End of Information is not zero";
    end
    return "";
  endfunction

endpackage

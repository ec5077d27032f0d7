// The top's module, its lane count and its own scan chains come from defines, the six-lane top by default.
`ifndef GREBE_DUT
`define GREBE_DUT grebe_lzw
`endif
`ifndef GREBE_LANES
`define GREBE_LANES 6
`endif
`ifndef GREBE_TOP_CHAINS
`define GREBE_TOP_CHAINS 4
`endif

module gate_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;
  import gate_supply_pkg::*;

  localparam int LANES = `GREBE_LANES;
  localparam int SCAN_BITS = 4 * LANES + `GREBE_TOP_CHAINS;
  localparam int CASE_BYTES = 1 << 16;
  localparam int CASE_WORDS = 1 << 10;
  localparam int SETTLE_CYCLES = 40;
  localparam int BIST_LIMIT = 4000;
  localparam logic [31:0] ALL_LANES = (32'd1 << LANES) - 1;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk) begin
    cycle++;
  end

  // design under test
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [3:0] s_axis_tid = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [3:0] m_axis_tid;
  logic m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic [SCAN_BITS-1:0] scan_out;

  `GREBE_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name;
  string fault;
  string case_dir;

  // known outputs: control outputs only, or every output bit
  typedef enum int {
    WATCH_NONE,
    WATCH_CONTROL,
    WATCH_ALL
  } watch_t;

  watch_t watch = WATCH_NONE;
  int unknown_seen = 0;

  function automatic void unknown(string name, logic [127:0] value);
    unknown_seen++;
    fail($sformatf("%s is unknown (%h)", name, value));
  endfunction

  always @(negedge clk) begin
    if (watch != WATCH_NONE) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", 128'(s_axis_tready));
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", 128'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", 128'(m_axis_tlast));
      if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", 128'(m_axis_tuser));
      if ($isunknown(m_axis_tid)) unknown("m_axis_tid", 128'(m_axis_tid));
      if ($isunknown(m_axis_tkeep)) unknown("m_axis_tkeep", 128'(m_axis_tkeep));
      if (watch == WATCH_ALL || m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) unknown("m_axis_tdata", m_axis_tdata);
      end
      if (watch == WATCH_ALL) begin
        if ($isunknown(scan_out)) unknown("scan_out", 128'(scan_out));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watch != WATCH_NONE) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 128'(ring_out_valid));
      if ($isunknown({ring_out_write, ring_out_ack})) unknown("ring_out_write/ack", 128'({ring_out_write, ring_out_ack}));
      if (watch == WATCH_ALL || ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_addr)) unknown("ring_out_addr", 128'(ring_out_addr));
        if ($isunknown(ring_out_data)) unknown("ring_out_data", 128'(ring_out_data));
      end
    end
  end

  // ring master: a frame is driven at a falling edge, taken at the next rising edge and read back at the falling
  // edge after it
  task automatic reg_access(logic write, logic [7:0] offset, logic [31:0] value, output logic [31:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = RING_BASE + 16'(offset);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    result = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_write !== write
        || ring_out_addr !== RING_BASE + 16'(offset)) begin
      fail($sformatf("ring frame for %02h came back as valid %b ack %b write %b addr %h", offset, ring_out_valid,
                     ring_out_ack, ring_out_write, ring_out_addr));
    end
    if ($isunknown(result)) begin
      unknown($sformatf("register %02h", offset), 128'(result));
    end
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, offset, value, ignored);
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] value);
    reg_access(1'b0, offset, 32'h0, value);
  endtask

  task automatic expect_reg(logic [7:0] offset, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] seen;
    reg_read(offset, seen);
    if ((seen & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, offset, seen & mask, expected & mask));
    end
  endtask

  // every register of the map, each of which must read known
  task automatic read_all(string what);
    logic [31:0] value;
    logic [7:0] offsets[$] = '{REG_ID, REG_ISOLATE, REG_LANE_RESET, REG_BIST_START, REG_BIST_STATE, REG_BIST_REFUSED,
                               REG_STATUS, REG_DROPPED, REG_ABORTED, REG_BAD_TID};
    for (int lane = 0; lane < LANES; lane++) begin
      offsets.push_back(REG_BIST_FAIL + 8'(4 * lane));
      offsets.push_back(REG_STRIPS_DONE + 8'(4 * lane));
    end
    foreach (offsets[i]) begin
      reg_read(offsets[i], value);
    end
    note($sformatf("%s: %0d registers read", what, offsets.size()));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // case strips
  logic [31:0] case_idx [CASE_WORDS];
  logic [7:0] case_in [CASE_BYTES];
  logic [7:0] case_out [CASE_BYTES];
  int case_strips;

  task automatic load_cases(string name);
    string base;
    base = {case_dir, "/", name};
    foreach (case_idx[i]) begin
      case_idx[i] = '0;
    end
    $readmemh({base, ".idx.hex"}, case_idx);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    case_strips = int'(case_idx[0]);
    if (case_strips < LANES || 4 * case_strips + 1 > CASE_WORDS) begin
      fail($sformatf("case set %s lists %0d strips", base, case_strips));
      case_strips = 0;
    end
  endtask

  // m_axis sink: m_axis_tready stays high, so a beat seen at a falling edge is taken at the next rising edge
  byte unsigned received [LANES][$];
  int expected_strip [LANES][$];
  int strips_checked = 0;
  int beats_while_off = 0;

  always @(negedge clk) begin
    if (watch != WATCH_NONE && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      int lane;
      lane = int'(m_axis_tid);
      if (!vdd_lz) begin
        beats_while_off++;
      end
      if (lane >= LANES) begin
        fail($sformatf("m_axis beat with TID %0d", lane));
      end else begin
        for (int i = 0; i < 16; i++) begin
          if (m_axis_tkeep[i]) begin
            received[lane].push_back(m_axis_tdata[8 * i +: 8]);
          end
        end
        if (m_axis_tlast) begin
          check_strip(lane, m_axis_tuser);
        end
      end
    end
  end

  function automatic void check_strip(int lane, logic user);
    int strip;
    int offset;
    int length;
    if (expected_strip[lane].size() == 0) begin
      fail($sformatf("lane %0d closed a packet that no strip was sent for", lane));
      received[lane].delete();
      return;
    end
    strip = expected_strip[lane].pop_front();
    offset = int'(case_idx[3 + 4 * strip]);
    length = int'(case_idx[4 + 4 * strip]);
    if (user !== 1'b0) begin
      fail($sformatf("lane %0d strip %0d closed with TUSER", lane, strip));
    end else if (received[lane].size() != length) begin
      fail($sformatf("lane %0d strip %0d: %0d bytes, expected %0d", lane, strip, received[lane].size(), length));
    end else begin
      for (int i = 0; i < length; i++) begin
        if (received[lane][i] !== case_out[offset + i]) begin
          fail($sformatf("lane %0d strip %0d: byte %0d is %02h, expected %02h", lane, strip, i, received[lane][i],
                         case_out[offset + i]));
          break;
        end
      end
    end
    strips_checked++;
    received[lane].delete();
  endfunction

  // s_axis source: full beats, one strip at a time; the beat is driven at a falling edge and taken at the next
  // rising edge at which s_axis_tready is high
  task automatic send_strip(int tid, int strip, bit expect_output);
    int offset;
    int length;
    int sent;
    offset = int'(case_idx[1 + 4 * strip]);
    length = int'(case_idx[2 + 4 * strip]);
    if (expect_output) begin
      expected_strip[tid].push_back(strip);
    end
    sent = 0;
    do begin
      s_axis_tvalid = 1'b1;
      s_axis_tid = 4'(tid);
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int i = 0; i < 16 && sent + i < length; i++) begin
        s_axis_tkeep[i] = 1'b1;
        s_axis_tdata[8 * i +: 8] = case_in[offset + sent + i];
      end
      s_axis_tlast = sent + 16 >= length;
      while (s_axis_tready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      sent += 16;
    end while (sent < length);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_strips(int limit, string what);
    int left;
    left = limit;
    while (left > 0) begin
      bit pending;
      pending = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending |= expected_strip[lane].size() > 0;
      end
      if (!pending) begin
        return;
      end
      @(negedge clk);
      left--;
    end
    fail($sformatf("%s: strips still outstanding after %0d cycles", what, limit));
  endtask

  // one strip on every lane, each checked byte for byte
  task automatic strip_on_every_lane(int first, string what);
    for (int lane = 0; lane < LANES; lane++) begin
      send_strip(lane, (first + lane) % case_strips, 1);
    end
    wait_strips(20000, what);

    // STATUS is a ring copy, current within 8 ring_clk cycles
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'h0, {16'h0, 8'(ALL_LANES), 8'(ALL_LANES)}, {what, ", lanes idle"});
  endtask

  // reset sequence: both resets from time 0, ring_rst_n for 3 ring_clk cycles and rst_n for 40 clk cycles
  task automatic reset_sequence();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic release_lanes(logic [31:0] lanes);
    reg_write(REG_LANE_RESET, ~lanes & ALL_LANES);
    reg_write(REG_ISOLATE, ~lanes & ALL_LANES);
    wait_cycles(SETTLE_CYCLES);
  endtask

  // runs
  task automatic run_reset_known();
    reset_sequence();
    watch = WATCH_CONTROL;
    read_all("after reset");
    expect_reg(REG_ISOLATE, ALL_LANES, 32'hFF, "after reset");
    expect_reg(REG_BIST_STATE, 32'h0, 32'hFFFF, "after reset");
    release_lanes(ALL_LANES);
    read_all("lanes released");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF, "lanes released");
    strip_on_every_lane(0, "first strips");
    read_all("after the first strips");
  endtask

  // ID through the ring after reset and again after a write frame has passed the node; +id and
  // +id_after_write give the expected words, by default those of the released revision
  task automatic run_id();
    logic [31:0] id_reset;
    logic [31:0] id_written;
    if (!$value$plusargs("id=%h", id_reset)) begin
      id_reset = {ID_MAGIC, ID_VERSION, 8'(LANES)};
    end
    if (!$value$plusargs("id_after_write=%h", id_written)) begin
      id_written = id_reset;
    end
    reset_sequence();
    expect_reg(REG_ID, id_reset, 32'hFFFF_FFFF, "ID after reset");
    reg_write(REG_ISOLATE, ALL_LANES);
    expect_reg(REG_ID, id_written, 32'hFFFF_FFFF, "ID after a write frame");
    note($sformatf("ID reads %08h after reset and %08h after a write frame", id_reset, id_written));
  endtask

  task automatic run_lanes_off();
    reset_sequence();
    watch = WATCH_ALL;
    release_lanes(ALL_LANES);
    strip_on_every_lane(0, "before power-down");

    // power-down as the interface specification orders it
    reg_write(REG_ISOLATE, ALL_LANES);
    wait_cycles(8);
    vdd_lz = 1'b0;
    note("VDD_LZ off");
    if (fault == "scan_mode") begin
      // a bad input: scan_mode opens every clamp while the lanes are off
      scan_mode = 1'b1;
    end

    // the top stays idle and answers the ring
    read_all("lanes off");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFF, "lanes off");
    send_strip(0, 1, 0);
    send_strip(3, 2, 0);
    send_strip(9, 3, 0);
    wait_cycles(100);
    expect_reg(REG_DROPPED, 32'h09, ALL_LANES, "beats sent while the lanes are off");
    expect_reg(REG_BAD_TID, 32'((case_idx[2 + 4 * 3] + 15) / 16), 32'hFFFF, "beats with a TID that names no lane");
    reg_write(REG_BIST_START, ALL_LANES);
    wait_cycles(100);
    expect_reg(REG_BIST_REFUSED, ALL_LANES, ALL_LANES, "BIST start while the lanes are off");
    reg_write(REG_LANE_RESET, ALL_LANES);
    wait_cycles(20);
    reg_write(REG_LANE_RESET, 32'h0);
    wait_cycles(200);
    read_all("lanes off, after the accesses");
    if (beats_while_off != 0) begin
      fail($sformatf("%0d m_axis beats while the lanes were off", beats_while_off));
    end

    // power-up
    scan_mode = 1'b0;
    vdd_lz = 1'b1;
    note("VDD_LZ on");
    wait_cycles(20);
    reg_write(REG_DROPPED, ALL_LANES);
    reg_write(REG_BIST_REFUSED, ALL_LANES);
    reg_write(REG_BAD_TID, 32'h0);
    reg_write(REG_ISOLATE, 32'h0);
    wait_cycles(SETTLE_CYCLES);
    strip_on_every_lane(LANES, "after power-up");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(REG_STRIPS_DONE + 8'(4 * lane), 32'd2, 32'hFFFF, $sformatf("lane %0d strips", lane));
    end
    expect_reg(REG_DROPPED, 32'h0, ALL_LANES, "after power-up");
  endtask

  task automatic run_bist();
    logic [31:0] state;
    logic [31:0] fail_bits;
    longint started;
    reset_sequence();
    watch = WATCH_CONTROL;
    release_lanes(ALL_LANES);
    reg_write(REG_BIST_START, ALL_LANES);
    started = cycle;
    state = '0;
    while (cycle - started < BIST_LIMIT) begin
      wait_cycles(100);
      reg_read(REG_BIST_STATE, state);
      if (state[15:8] == 8'(ALL_LANES) && state[7:0] == 8'h0) begin
        break;
      end
    end
    if (state[15:8] != 8'(ALL_LANES)) begin
      fail($sformatf("BIST not done on every lane after %0d cycles: BIST_STATE %08h", cycle - started, state));
    end else begin
      $display("FIGURE bist_done_read_after_cycles %0d", cycle - started);
    end
    expect_reg(REG_BIST_REFUSED, 32'h0, ALL_LANES, "BIST on idle lanes");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(REG_BIST_FAIL + 8'(4 * lane), fail_bits);
      $display("lane %0d BIST_FAIL %03h", lane, fail_bits[11:0]);
      if (fail_bits !== 32'h0) begin
        fail($sformatf("lane %0d: BIST_FAIL reads %08h", lane, fail_bits));
      end
    end
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset_known";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    load_cases("mixed");
    case (test_name)
      "reset_known": run_reset_known();
      "lanes_off": run_lanes_off();
      "bist": run_bist();
      "id": run_id();
      default: fail($sformatf("no run %s", test_name));
    endcase
    if (error_count == 0 && unknown_seen == 0) begin
      $display("FIGURE unknown_outputs 0");
      $display("BENCH PASS %s (%0d strips checked)", test_name, strips_checked);
    end else begin
      $display("FIGURE unknown_outputs %0d", unknown_seen);
      $error("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, error_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("BENCH FAIL %s: watchdog at clk cycle %0d", test_name, cycle);
    $finish;
  end

endmodule

// The design description's bench defines name the top and its lane count, the six-lane top by default.
`ifndef GREBE_DUT
`define GREBE_DUT grebe_lzw
`endif
`ifndef GREBE_LANES
`define GREBE_LANES 6
`endif

module grebe_lzw_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;
  import grebe_tb_traffic_pkg::*;

  localparam int EXPECTED_LANES = `GREBE_LANES;
  // wide enough for eight lanes and eight top chains, and a smaller top takes the low bits
  localparam int SCAN_BITS = 4 * MAX_LANES + 8;
  localparam int WINDOW_CYCLES = 32768;
  localparam int WARMUP_CYCLES = 400;
  localparam int LATENCY_LIMIT = 18;
  localparam real THROUGHPUT_GOAL = 0.995;
  localparam int SETTLE_CYCLES = 30;
  localparam int COPY_CYCLES = 90;
  localparam int QUIET_CYCLES = 100;
  localparam int HELD_LONG = 12;
  localparam int BIST_SHORTEST = 2560;
  localparam int HELD_STRIPS = 15;
  localparam int PACED_SPACING = 20;
  localparam int PACED_LENGTH = 500;
  localparam int COPY_RING_CYCLES = 8;
  localparam int SWEEP_STEPS = 27;
  localparam int SWEEP_SPACING = 15;
  localparam int SWEEP_PAIRS = 7;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_NEVER
  } ready_mode_t;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Delays are constants, because a delay known only at run time makes the
  // simulator treat every delay as a possible #0 and run far slower. Other
  // periods are built from binary steps of 1 ps.
  task automatic wait_ps(int count);
    if (count[12]) #4.096;
    if (count[11]) #2.048;
    if (count[10]) #1.024;
    if (count[9]) #0.512;
    if (count[8]) #0.256;
    if (count[7]) #0.128;
    if (count[6]) #0.064;
    if (count[5]) #0.032;
    if (count[4]) #0.016;
    if (count[3]) #0.008;
    if (count[2]) #0.004;
    if (count[1]) #0.002;
    if (count[0]) #0.001;
  endtask

  initial begin
    int period_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 2 || period_ps >= 16384) begin
      fail($sformatf("clk period of %0.3f ns is out of range", period_ns));
      period_ps = 1111;
    end
    forever begin
      if (period_ps == 1111) begin
        #0.555 clk = 1'b1;
        #0.556 clk = 1'b0;
      end else begin
        wait_ps(period_ps / 2);
        clk = 1'b1;
        wait_ps(period_ps - period_ps / 2);
        clk = 1'b0;
      end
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
  logic m_axis_tready = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // protocol checkers
  int num_lanes = MAX_LANES;
  bit check_startup = 0;

  grebe_tb_axis_check u_axis_check (
    .clk(clk),
    .rst_n(rst_n),
    .num_lanes(num_lanes),
    .check_startup(check_startup),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser)
  );

  grebe_tb_ring_check u_ring_check (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  // bench state
  strip_store store;
  scoreboard board;
  traffic_source source;
  string case_dir;
  string test_name;
  longint watchdog_cycles;

  // port driver
  int reset_cycles_left = 16;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_on = 1;
  int burst_on_max = 50;
  int burst_off_max = 50;

  function automatic logic next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? $urandom_range(1, burst_on_max) : $urandom_range(1, burst_off_max);
        end
        burst_left--;
        return burst_on;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (source != null) begin
      if (reset_cycles_left > 0) begin
        reset_cycles_left--;
        rst_n <= 1'b0;
        s_axis_tvalid <= 1'b0;
        m_axis_tready <= 1'b0;
        source.presenting = 0;
      end else begin
        beat_t beat;
        int tid;
        rst_n <= 1'b1;
        if (source.presenting && s_axis_tready && rst_n) begin
          source.handshake();
        end
        if (!source.presenting) begin
          if (source.next_beat(beat, tid)) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= beat.data;
            s_axis_tkeep <= beat.keep;
            s_axis_tlast <= beat.last;
            s_axis_tid <= 4'(tid);
          end else begin
            s_axis_tvalid <= 1'b0;
          end
        end
        m_axis_tready <= next_ready();
      end
      source.watch_window();
    end
  end

  // While no beat is offered its fields change in mid-cycle, and
  // s_axis_tready, which comes from a register, must not follow them.
  logic ready_before_change;
  bit fields_changed = 0;

  always @(negedge clk) begin
    if (rst_n && !s_axis_tvalid) begin
      ready_before_change = s_axis_tready;
      s_axis_tid = 4'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tkeep = 16'($urandom);
      s_axis_tlast = 1'($urandom);
      fields_changed = 1;
    end
  end

  always @(posedge clk) begin
    if (fields_changed && s_axis_tready != ready_before_change) begin
      fail("s_axis_tready changed in mid-cycle with the fields of an unoffered beat");
    end
    fields_changed = 0;
  end

  // sustained traffic from the first beat to the end of the window
  bit sustained_watch = 0;
  bit sustained_broken = 0;
  int sustained_lane = -1;

  function automatic void sustained_fail(string message);
    fail($sformatf("sustained traffic: %s, before the window ends at clk cycle %0d", message,
                   source.first_input_cycle + longint'(WARMUP_CYCLES + WINDOW_CYCLES)));
    sustained_broken = 1;
  endfunction

  always @(posedge clk) begin
    if (sustained_watch && !sustained_broken && rst_n && (source.window_end < 0 || cycle < source.window_end)) begin
      int next_lane;
      next_lane = (sustained_lane + 1) % num_lanes;
      if (sustained_lane >= 0 && !(s_axis_tvalid && int'(s_axis_tid) == next_lane)) begin
        sustained_fail($sformatf("lane %0d was next after lane %0d, and %s", next_lane, sustained_lane,
                                 s_axis_tvalid ? $sformatf("a beat for lane %0d was offered", s_axis_tid)
                                               : "no beat was offered"));
      end else if (s_axis_tvalid && s_axis_tready) begin
        if (s_axis_tlast ? (s_axis_tkeep == '0 || (s_axis_tkeep & (s_axis_tkeep + 16'd1)) != '0)
                         : s_axis_tkeep != '1) begin
          sustained_fail($sformatf("lane %0d took a beat with TKEEP %04h and TLAST %0d", s_axis_tid, s_axis_tkeep,
                                   s_axis_tlast));
        end
        sustained_lane = int'(s_axis_tid);
      end
    end
  end

  // output monitor
  always @(posedge clk) begin
    if (board != null) begin
      if (!rst_n) begin
        board.drop_open_packets();
      end else begin
        if (!m_axis_tready) begin
          board.ready_low();
        end
        if (m_axis_tvalid && m_axis_tready) begin
          board.output_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, int'(m_axis_tid), m_axis_tuser);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ring master
  frame_t ring_queue[$];
  int ring_queue_id[$];
  bit ring_queue_in_reset[$];
  frame_t ring_result[int];
  longint ring_drive_cycle[int];
  longint ring_capture_cycle[int];
  longint ring_capture_tick[int];
  longint ring_cycle = 0;
  int ring_next_id = 0;
  int ring_reset_left = 3;
  int ring_sent_previous = -1;
  int ring_sent_older = -1;

  always @(posedge ring_clk) begin
    bit in_reset;
    ring_cycle++;
    if (ring_sent_older >= 0) begin
      ring_result[ring_sent_older] = '{ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
    end
    if (ring_sent_previous >= 0) begin
      ring_capture_cycle[ring_sent_previous] = cycle;
      ring_capture_tick[ring_sent_previous] = ring_cycle;
    end
    ring_sent_older = ring_sent_previous;
    ring_sent_previous = -1;

    in_reset = ring_reset_left > 0;
    if (in_reset) begin
      ring_reset_left--;
      ring_rst_n <= 1'b0;
    end else begin
      ring_rst_n <= 1'b1;
    end

    if (ring_queue.size() > 0 && ring_queue_in_reset[0] == in_reset) begin
      frame_t frame;
      frame = ring_queue.pop_front();
      ring_sent_previous = ring_queue_id.pop_front();
      void'(ring_queue_in_reset.pop_front());
      ring_drive_cycle[ring_sent_previous] = cycle;
      ring_in_valid <= frame.valid;
      ring_in_write <= frame.write;
      ring_in_ack <= frame.ack;
      ring_in_addr <= frame.addr;
      ring_in_data <= frame.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= 1'b0;
      ring_in_ack <= 1'b0;
      ring_in_addr <= '0;
      ring_in_data <= '0;
    end
  end

  function automatic int ring_post(frame_t frame, bit in_reset = 0);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(frame);
    ring_queue_id.push_back(id);
    ring_queue_in_reset.push_back(in_reset);
    return id;
  endfunction

  function automatic int post_read(logic [7:0] offset);
    return ring_post('{1'b1, 1'b0, 1'b0, RING_BASE + 16'(offset), 32'h0});
  endfunction

  function automatic int post_write(logic [7:0] offset, logic [31:0] value);
    return ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(offset), value});
  endfunction

  task automatic ring_wait(int id, output frame_t result);
    while (!ring_result.exists(id)) begin
      @(posedge ring_clk);
    end
    result = ring_result[id];
  endtask

  task automatic ring_wait_capture(int id);
    while (!ring_capture_cycle.exists(id)) begin
      @(posedge clk);
    end
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] value);
    frame_t result;
    ring_wait(ring_post('{1'b1, 1'b0, 1'b0, RING_BASE + 16'(offset), 32'h0}), result);
    value = result.data;
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] value);
    frame_t result;
    ring_wait(ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(offset), value}), result);
  endtask

  task automatic expect_reg(logic [7:0] offset, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] seen;
    reg_read(offset, seen);
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, offset, seen & mask, value & mask));
    end
  endtask

  // frames back to back
  task automatic expect_regs(logic [7:0] offsets[$], logic [31:0] values[$], string what);
    int ids[$];
    frame_t result;
    foreach (offsets[i]) begin
      ids.push_back(ring_post('{1'b1, 1'b0, 1'b0, RING_BASE + 16'(offsets[i]), 32'h0}));
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
      if (result.data != values[i]) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, offsets[i], result.data, values[i]));
      end
    end
  endtask

  task automatic write_regs(logic [7:0] offsets[$], logic [31:0] value);
    int last;
    frame_t result;
    foreach (offsets[i]) begin
      last = ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(offsets[i]), value});
    end
    ring_wait(last, result);
  endtask

  // m_axis_tready falls in the cycle in which the TLAST beat of stall_tid is presented, and stays low
  int stall_tid = -1;
  longint stall_tick = -1;

  always @(negedge clk) begin
    if (stall_tid >= 0 && rst_n && m_axis_tvalid && m_axis_tlast && !m_axis_tuser && int'(m_axis_tid) == stall_tid) begin
      ready_mode = READY_NEVER;
      m_axis_tready = 1'b0;
      stall_tid = -1;
      stall_tick = ring_cycle;
    end
  end

  // run steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    if (board.latency_count > 0) begin
      $display("FIGURE eoi_latency_cycles %0d", board.latency_max);
      if (board.latency_max > LATENCY_LIMIT) begin
        fail($sformatf("End of Information left %0d cycles after the last byte, above %0d", board.latency_max,
                       LATENCY_LIMIT));
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, error_count);
    end
    $finish;
  endtask

  function automatic logic [31:0] all_lanes();
    return 32'((64'd1 << num_lanes) - 1);
  endfunction

  task automatic read_id();
    logic [31:0] id;
    while (!rst_n || !ring_rst_n) begin
      @(posedge clk);
    end
    reg_read(REG_ID, id);
    if (id[31:16] != ID_MAGIC || id[15:8] != ID_VERSION || id[7:0] != 8'(EXPECTED_LANES)) begin
      fail($sformatf("ID reads %08h, expected %08h", id, {ID_MAGIC, ID_VERSION, 8'(EXPECTED_LANES)}));
    end else begin
      num_lanes = int'(id[7:0]);
      board.num_lanes = num_lanes;
    end
  endtask

  task automatic start_dut(logic [31:0] lanes);
    read_id();
    reg_write(REG_LANE_RESET, ~lanes & all_lanes());
    reg_write(REG_ISOLATE, ~lanes & all_lanes());
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic wait_idle(int limit, string what);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (cycle < deadline) begin
      @(posedge clk);
      if (source.idle() && board.idle()) begin
        return;
      end
    end
    source.report(what);
  endtask

  // A strip still outstanding once the source is idle and m_axis has been
  // quiet for a while has vanished.
  task automatic wait_quiet(int limit, string what);
    longint deadline;
    longint quiet_since;
    deadline = cycle + longint'(limit);
    quiet_since = cycle;
    while (cycle < deadline) begin
      @(posedge clk);
      if (!source.idle() || board.any_open() || m_axis_tvalid) begin
        quiet_since = cycle;
      end else if (cycle - quiet_since >= QUIET_CYCLES) begin
        return;
      end
    end
    source.report({what, ", waiting for quiet"});
  endtask

  task automatic settle_lanes(logic [31:0] lanes, string what);
    logic [31:0] dropped;
    logic [31:0] needed;
    needed = '0;
    for (int lane = 0; lane < num_lanes; lane++) begin
      if (lanes[lane]) begin
        needed[lane] = board.settle(lane);
      end
    end
    reg_read(REG_DROPPED, dropped);
    if ((needed & ~dropped) != 0) begin
      fail($sformatf("%s: strips sent to lanes %02h in reset vanished, and DROPPED reads %02h", what, needed, dropped));
    end
    reg_write(REG_DROPPED, dropped);
  endtask

  task automatic check_strips_done(string what);
    wait_cycles(COPY_CYCLES);
    for (int lane = 0; lane < num_lanes; lane++) begin
      logic [31:0] value;
      reg_read(REG_STRIPS_DONE + 8'(4 * lane), value);
      if (value[15:0] != 16'(board.completed[lane])) begin
        fail($sformatf("%s: STRIPS_DONE of lane %0d reads %0d, and %0d strips left m_axis complete", what, lane,
                       value[15:0], board.completed[lane]));
      end
    end
  endtask

  // Aborts caused by ring_rst_n may be lost with the flags that it resets, so
  // they are cleared and not compared.
  task automatic clear_aborted();
    for (int lane = 0; lane < num_lanes; lane++) begin
      board.aborted[lane] = 0;
    end
    reg_write(REG_ABORTED, 32'hFF);
  endtask

  task automatic check_aborted(string what);
    logic [31:0] value;
    logic [31:0] seen;
    reg_read(REG_ABORTED, value);
    seen = '0;
    for (int lane = 0; lane < num_lanes; lane++) begin
      seen[lane] = board.aborted[lane] > 0;
      board.aborted[lane] = 0;
    end
    if (value != seen) begin
      fail($sformatf("%s: ABORTED reads %02h, and strips were closed with TUSER on lanes %02h", what, value, seen));
    end
    reg_write(REG_ABORTED, value);
  endtask

  // source stops a lane
  function automatic void stop_lane(int lane);
    source.hold[lane] = 1;
    source.withdraw(lane);
    board.mark_candidates(lane);
  endfunction

  // Single-byte beats are kept to short strips, because the port carries one
  // beat a cycle for all lanes.
  function automatic shape_t pick_shape(int strip, int turn);
    shape_t shapes[5];
    shapes = '{SHAPE_FULL, SHAPE_RANDOM, SHAPE_SPARSE, SHAPE_ZERO_LAST, SHAPE_SINGLE};
    return shapes[turn % ((store.in_length[strip] > 64) ? 4 : 5)];
  endfunction

  task automatic queue_plain(int tid, int strip, shape_t shape = SHAPE_FULL);
    void'(source.queue_strip(tid, strip, shape));
  endtask

  // runs

  // A strip for a lane that needs some more bytes to last past the window:
  // one that just covers them, else one that leaves what one more strip can
  // just cover, else the longest that does not cover them, else the shortest.
  function automatic int pick_refill(int strips[$], int needed, int turn);
    int shortest;
    int longest;
    int fitting[$];
    int best;
    longest = store.in_length[strips[0]];
    shortest = store.in_length[strips[strips.size() - 1]];
    best = -1;
    foreach (strips[i]) begin
      int length;
      length = store.in_length[strips[i]];
      if (length >= needed && length <= needed + 512 && (best < 0 || length < store.in_length[best])) begin
        best = strips[i];
      end
      if (needed - length >= shortest && needed - length <= longest) begin
        fitting.push_back(strips[i]);
      end
    end
    if (best >= 0) begin
      return best;
    end
    if (fitting.size() > 0) begin
      return fitting[turn % fitting.size()];
    end
    foreach (strips[i]) begin
      if (store.in_length[strips[i]] < needed) begin
        return strips[i];
      end
    end
    return strips[strips.size() - 1];
  endfunction

  // Every lane is fed from long strips, none twice on one lane, and offered a
  // beat whenever the top can take one, with m_axis always ready; bytes per
  // lane are counted in a window. Strips are queued only while the window lasts.
  task automatic run_sustained(string name, bit full_dictionary);
    int first;
    int count;
    int long_strips[$];
    bit sent[MAX_LANES][int];
    int next;
    real smallest;
    int slowest;

    store.load(case_dir, name, first, count);
    for (int strip = first; strip < first + count; strip++) begin
      if (store.in_length[strip] >= 2048) begin
        long_strips.push_back(strip);
      end
    end
    if (long_strips.size() == 0) begin
      fail($sformatf("case %s has no strip of 2 KiB or more", name));
      return;
    end
    long_strips.rsort() with (store.in_length[item]);
    start_dut(all_lanes());

    // The longest strips start first, and every strip of the full-dictionary
    // case is sent. Later strips are chosen to end soon after the window.
    if (full_dictionary) begin
      foreach (long_strips[i]) begin
        int lane;
        lane = lightest_lane(0);
        queue_plain(lane, long_strips[i]);
        sent[lane][long_strips[i]] = 1;
      end
    end else begin
      for (int lane = 0; lane < num_lanes; lane++) begin
        queue_plain(lane, long_strips[lane % long_strips.size()]);
        sent[lane][long_strips[lane % long_strips.size()]] = 1;
      end
    end
    next = num_lanes;
    sustained_watch = 1;
    while (source.first_input_cycle < 0) begin
      @(posedge clk);
    end
    source.window_start = source.first_input_cycle + longint'(WARMUP_CYCLES);
    source.window_end = source.window_start + longint'(WINDOW_CYCLES);

    // A window whose traffic has stopped or changed shape is not measured.
    while (cycle <= source.window_end && !source.starved() && !sustained_broken) begin
      wait_cycles(32);
      for (int lane = 0; lane < num_lanes; lane++) begin
        int left;
        int unsent[$];
        // the top holds some 128 bytes of a lane beyond what the source still has
        left = int'(source.window_end - cycle) - 16 * source.beats[lane].size();
        unsent = long_strips.find(strip) with (!sent[lane].exists(strip));
        if (source.beats[lane].size() < 64 && left > -128 && unsent.size() > 0) begin
          int pick;
          pick = pick_refill(unsent, left + 192, next);
          queue_plain(lane, pick);
          sent[lane][pick] = 1;
          next++;
        end
      end
    end
    sustained_watch = 0;
    source.window_start = -1;
    source.window_end = -1;

    if (!source.starved() && !sustained_broken) begin
      smallest = 2.0;
      slowest = 0;
      for (int lane = 0; lane < num_lanes; lane++) begin
        real rate;
        rate = real'(source.window_bytes[lane]) / real'(WINDOW_CYCLES);
        note($sformatf("lane %0d took %0d bytes in %0d cycles", lane, source.window_bytes[lane], WINDOW_CYCLES));
        if (rate < smallest) begin
          smallest = rate;
          slowest = lane;
        end
      end
      $display("FIGURE lane_bytes_per_cycle %0.3f", smallest);
      if (smallest < THROUGHPUT_GOAL) begin
        fail($sformatf("lane %0d took %0.4f bytes a cycle, below %0.3f", slowest, smallest, THROUGHPUT_GOAL));
      end
    end

    wait_idle(100000, name);
    check_strips_done(name);

    if (full_dictionary) begin
      note($sformatf("restarts: row 2 at 4093: %0d, row 3 at 4093: %0d, row 4 at 4093: %0d, row 4 at 4092: %0d, final: %0d",
                     restart_count[RESTART_ROW2_4093], restart_count[RESTART_ROW3_4093],
                     restart_count[RESTART_ROW4_4093], restart_count[RESTART_ROW4_4092], restart_count[RESTART_FINAL]));
      if (restart_count[RESTART_ROW2_4093] == 0 || restart_count[RESTART_ROW3_4093] == 0
          || restart_count[RESTART_ROW4_4093] == 0 || restart_count[RESTART_ROW4_4092] == 0) begin
        fail("the strips restart the dictionary in fewer than all four cases of rows 2, 3 and 4");
      end
    end
  endtask

  // least loaded lane
  function automatic int lightest_lane(int from);
    int best;
    int best_bytes;
    best = from;
    best_bytes = -1;
    for (int lane = from; lane < num_lanes; lane++) begin
      int bytes;
      bytes = 0;
      for (int i = 0; i < source.beats[lane].size(); i++) begin
        bytes += traffic_source::ones(source.beats[lane][i].keep);
      end
      if (best_bytes < 0 || bytes < best_bytes) begin
        best = lane;
        best_bytes = bytes;
      end
    end
    return best;
  endfunction

  // The strips of a case, each on the lane with the least work queued. The
  // first strips given as a pair run in order on lanes 0 and 1 each.
  task automatic run_cases(string name, int paired);
    int first;
    int count;

    store.load(case_dir, name, first, count);
    if (count == 0) begin
      return;
    end
    start_dut(all_lanes());
    for (int strip = first; strip < first + paired; strip++) begin
      queue_plain(0, strip, SHAPE_FULL);
      queue_plain(1, strip, SHAPE_RANDOM);
    end
    for (int strip = first + paired; strip < first + count; strip++) begin
      queue_plain(lightest_lane(paired > 0 ? 2 : 0), strip, pick_shape(strip, strip));
    end
    wait_idle(100000, name);
    check_strips_done(name);
  endtask

  // Every strip of a case in order on every lane, so that each strip meets
  // the SRAM rows and queue slots that the strip before it left behind.
  task automatic run_in_order(string name);
    int first;
    int count;

    store.load(case_dir, name, first, count);
    for (int strip = first; strip < first + count; strip++) begin
      for (int lane = 0; lane < num_lanes; lane++) begin
        queue_plain(lane, strip, (lane % 2 == 0) ? SHAPE_FULL : SHAPE_RANDOM);
      end
    end
    wait_idle(100000, name);
    check_strips_done(name);
  endtask

  task automatic run_short();
    int first;
    int count;
    int behind[3];
    behind = '{16, 31, 33};

    store.load(case_dir, "short", first, count);
    if (count == 0) begin
      return;
    end
    start_dut(all_lanes());

    // every strip in every shape
    for (int turn = 0; turn < 5; turn++) begin
      for (int strip = first; strip < first + count; strip++) begin
        queue_plain((strip + turn) % num_lanes, strip, pick_shape(strip, strip + turn));
      end
    end
    wait_idle(50000, "short strips");

    // back to back with gaps
    source.gap_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int strip = first; strip < first + count; strip++) begin
      queue_plain(0, strip, SHAPE_RANDOM);
      queue_plain(1, strip, SHAPE_ZERO_LAST);
    end
    wait_idle(50000, "short strips back to back");
    source.gap_percent = 0;
    ready_mode = READY_ALWAYS;

    // empty strip behind full beats
    foreach (behind[k]) begin
      for (int lane = 0; lane < num_lanes; lane++) begin
        queue_plain(lane, store.of_length(first, count, behind[k]), SHAPE_FULL);
        queue_plain(lane, store.of_length(first, count, 0), SHAPE_FULL);
      end
      wait_idle(5000, "empty strips behind full beats");
    end
    check_strips_done("short");
  endtask

  // Every strip of the latency and tails cases with final beats of 1, 2, 15 and
  // 16 bytes where its length allows, each final beat after 150 quiet cycles. A
  // strip of more than 256 bytes takes final beats of 1 and 2 bytes only, which
  // give both alignments of its last byte. The tails case holds the strip
  // endings of the worst case. +latency_set=NAME runs one case set alone.
  task automatic run_latency();
    int first;
    int count;
    int set_first;
    int set_count;
    int final_sizes[4];
    int sizes;
    int lane;
    int measured;
    string set_name;
    string set_names[$];
    final_sizes = '{1, 2, 15, 16};
    if ($value$plusargs("latency_set=%s", set_name)) begin
      set_names = '{set_name};
    end else begin
      set_names = '{"latency", "tails"};
    end

    first = -1;
    count = 0;
    foreach (set_names[k]) begin
      store.load(case_dir, set_names[k], set_first, set_count);
      if (set_count == 0) begin
        fail($sformatf("the latency case set %s is missing or empty", set_names[k]));
        return;
      end
      if (first < 0) begin
        first = set_first;
      end
      count += set_count;
    end
    start_dut(all_lanes());
    lane = 0;
    for (int strip = first; strip < first + count; strip++) begin
      sizes = (store.in_length[strip] > 256) ? 2 : 4;
      for (int k = 0; k < sizes; k++) begin
        if (store.in_length[strip] < final_sizes[k]) begin
          continue;
        end
        measured = board.latency_count;
        void'(source.queue_strip(lane, strip, SHAPE_LATENCY, final_sizes[k]));
        wait_idle(5000 + 2 * store.in_length[strip], "latency strip");
        if (board.latency_count == measured) begin
          fail($sformatf("the latency of %s with a final beat of %0d bytes was not measured", store.label(strip),
                         final_sizes[k]));
        end
        lane = (lane + 1) % num_lanes;
      end
    end
    check_strips_done("latency");
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    int held_first;
    int held_count;

    store.load(case_dir, "mixed", first, count);
    store.load(case_dir, "held", held_first, held_count);
    if (count == 0 || held_count < HELD_STRIPS) begin
      return;
    end
    start_dut(all_lanes());

    // One lane fills the output stage while m_axis is stopped, so every other
    // lane lands a one-word strip with its next strip's first word behind it.
    for (int filler = 0; filler < 2; filler++) begin
      ready_mode = READY_NEVER;
      queue_plain(filler, held_first + HELD_LONG - 1, SHAPE_FULL);
      wait_cycles(100);
      for (int lane = 0; lane < num_lanes; lane++) begin
        if (lane != filler) begin
          queue_plain(lane, held_first + HELD_LONG + lane % 3, SHAPE_FULL);
          queue_plain(lane, held_first + lane, SHAPE_FULL);
        end
      end
      while (!source.idle()) begin
        @(posedge clk);
      end
      wait_cycles(150);
      ready_mode = READY_ALWAYS;
      wait_idle(5000, "one-word strips behind a stopped m_axis");
    end
    note("one-word strips done");

    // gaps and random ready
    source.gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int strip = first; strip < first + count; strip++) begin
      queue_plain(strip % num_lanes, strip, pick_shape(strip, strip));
    end
    wait_idle(50000, "gaps and random ready");
    note("gaps and random ready done");

    // long stretches of ready low
    source.gap_percent = 0;
    ready_mode = READY_BURSTS;
    burst_on_max = 60;
    burst_off_max = 150;
    for (int strip = first; strip < first + count; strip++) begin
      if (store.in_length[strip] <= 700) begin
        queue_plain((strip + 3) % num_lanes, strip, SHAPE_FULL);
      end
    end
    wait_idle(50000, "bursts of ready");
    note("bursts of ready done");

    // slow band store and bad TIDs
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    for (int strip = first; strip < first + count; strip++) begin
      if (store.in_length[strip] <= 700) begin
        queue_plain((strip + 5) % num_lanes, strip, pick_shape(strip, strip + 1));
      end
    end
    for (int tid = num_lanes; tid < TIDS; tid++) begin
      queue_plain(tid, held_first + tid % HELD_LONG, SHAPE_SPARSE);
      source.not_before[tid] = cycle + longint'(150 * (tid - num_lanes + 1));
    end
    for (int turn = 0; turn < 10 && !(source.idle() && board.idle()); turn++) begin
      source.not_before[$urandom_range(num_lanes - 1)] = cycle + longint'($urandom_range(50, 300));
      wait_cycles(200);
    end
    wait_idle(50000, "slow band store");
    ready_mode = READY_ALWAYS;
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BAD_TID, source.bad_tid_beats, 32'hFFFF_FFFF, "BAD_TID after beats among waiting ones");

    // slow source on one lane
    for (int strip = first; strip < first + count; strip++) begin
      if (store.in_length[strip] >= PACED_LENGTH) begin
        queue_plain(0, strip, SHAPE_FULL);
      end
    end

    // Lane 0 runs dry between beats that come 20 and 21 cycles apart, so a
    // step that resumes after a pause follows the one before it by an odd
    // count of cycles at every other beat, whatever the input delay.
    for (int i = 0; i < source.beats[0].size(); i++) begin
      if (!source.beats[0][i].first) begin
        source.beats[0][i].gap_before = PACED_SPACING + i % 2;
      end
    end
    wait_idle(50000, "paced beats");
    note("paced beats done");

    check_strips_done("backpressure");
  endtask

  // one-beat strip
  function automatic int tiny_strip(int first, int count);
    for (int strip = first; strip < first + count; strip++) begin
      if (store.in_length[strip] > 0 && store.in_length[strip] <= 16) begin
        return strip;
      end
    end
    fail("the case has no strip of 1 to 16 bytes");
    return first;
  endfunction

  // Every lane must be inside a strip when a reset meant for mid-traffic
  // comes, so each lane's position is checked and printed.
  task automatic check_mid_strip(logic [31:0] lanes, string what);
    for (int lane = 0; lane < num_lanes; lane++) begin
      int serial;
      int left;
      if (!lanes[lane]) begin
        continue;
      end
      if (board.expected[lane].size() == 0 || !board.first_cycle.exists(board.expected[lane][0])) begin
        fail($sformatf("%s: lane %0d had no strip under way", what, lane));
        continue;
      end
      serial = board.expected[lane][0];
      left = 0;
      for (int i = 0; i < source.beats[lane].size(); i++) begin
        if (source.beats[lane][i].serial == serial) begin
          left += traffic_source::ones(source.beats[lane][i].keep);
        end
      end
      note($sformatf("%s: lane %0d inside %s, %0d bytes taken at s_axis", what, lane, board.label(serial),
                     store.in_length[board.strip_of[serial]] - left));
    end
  endtask

  // a strip of 20 to 420 bytes
  function automatic int medium_strip(int first, int count);
    for (int strip = first; strip < first + count; strip++) begin
      if (store.in_length[strip] >= 20 && store.in_length[strip] <= 420) begin
        return strip;
      end
    end
    fail("the case has no strip of 20 to 420 bytes");
    return first;
  endfunction

  // m_axis stops as the strip's TLAST beat is presented, and the lane is reset by a write to LANE_RESET or
  // ISOLATE while the beat waits. The beat is in the output stage, so STATUS shows the lane busy until the
  // beat is taken, and the strip is complete. The count read once STATUS shows the lane idle includes it.
  task automatic last_beat_held(int lane, int strip, logic [7:0] offset, string what);
    logic [31:0] held;
    logic [31:0] value;
    longint deadline;
    longint after;
    frame_t result;
    int serial;
    int write;
    int reads[$];
    int done_read;

    reg_read(offset, held);
    serial = source.queue_strip(lane, strip, SHAPE_FULL);
    stall_tick = -1;
    stall_tid = lane;
    deadline = cycle + 5000;
    while (stall_tick < 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (stall_tick < 0) begin
      fail($sformatf("%s: the TLAST beat of lane %0d was never presented", what, lane));
      stall_tid = -1;
      ready_mode = READY_ALWAYS;
      return;
    end

    // STATUS from 10 ring_clk cycles after the stop, before and after the write
    for (int i = 0; i < 14; i++) begin
      reads.push_back(post_read(REG_STATUS));
    end
    write = post_write(offset, held | (32'd1 << lane));
    for (int i = 0; i < 4 + COPY_RING_CYCLES; i++) begin
      reads.push_back(post_read(REG_STATUS));
    end
    done_read = post_read(REG_STRIPS_DONE + 8'(4 * lane));
    foreach (reads[i]) begin
      ring_wait(reads[i], result);
      after = ring_capture_tick[reads[i]] - stall_tick - 1;
      if (after >= 10 && !result.data[lane]) begin
        fail($sformatf("%s: STATUS shows lane %0d idle while its TLAST beat waits at m_axis, %0d ring_clk cycles after the stop%0s",
                       what, lane, after, (reads[i] > write) ? " and after the write" : ""));
      end
    end
    ring_wait(done_read, result);
    if (result.data[15:0] != 16'(board.completed[lane])) begin
      fail($sformatf("%s: STRIPS_DONE of lane %0d reads %0d before its TLAST beat is taken, and %0d strips left complete",
                     what, lane, result.data[15:0], board.completed[lane]));
    end

    // beat taken, count read once idle
    ready_mode = READY_ALWAYS;
    deadline = cycle + 1000;
    while (!board.completed_serial[serial] && cycle < deadline) begin
      @(posedge clk);
    end
    if (!board.completed_serial[serial]) begin
      fail($sformatf("%s: the strip of lane %0d did not complete, although its TLAST beat was in the output stage", what,
                     lane));
    end
    do begin
      reg_read(REG_STATUS, value);
    end while (value[lane] && cycle < deadline);
    if (value[lane]) begin
      fail($sformatf("%s: STATUS still shows lane %0d busy after its strip completed", what, lane));
    end
    reg_read(REG_STRIPS_DONE + 8'(4 * lane), value);
    if (value[15:0] != 16'(board.completed[lane])) begin
      fail($sformatf("%s: STRIPS_DONE of lane %0d reads %0d once STATUS shows it idle, and %0d strips left complete",
                     what, lane, value[15:0], board.completed[lane]));
    end
    reg_write(offset, held);
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Resets in mid-traffic. The lane resets fall on lanes 3 and 2, or on those
  // that +stalled_lane and +boundary_lane give.
  task automatic run_resets();
    int first;
    int count;
    int serial;
    int probe;
    int id;
    int stalled_lane;
    int boundary_lane;
    int copy_resets;
    logic [31:0] value;
    frame_t result;

    store.load(case_dir, "mixed", first, count);
    if (count == 0) begin
      return;
    end
    start_dut(all_lanes());
    stalled_lane = 3;
    boundary_lane = 2;
    void'($value$plusargs("stalled_lane=%d", stalled_lane));
    void'($value$plusargs("boundary_lane=%d", boundary_lane));
    if (stalled_lane < 0 || stalled_lane >= num_lanes || boundary_lane < 0 || boundary_lane >= num_lanes) begin
      fail($sformatf("lane resets on lanes %0d and %0d, of %0d lanes", stalled_lane, boundary_lane, num_lanes));
      return;
    end

    // rst_n alone
    for (int lane = 0; lane < num_lanes; lane++) begin
      queue_plain(lane, store.at_least(first, count, 250, lane));
    end
    wait_cycles(150);
    check_mid_strip(all_lanes(), "rst_n alone");
    reset_cycles_left = 8;
    while (rst_n) begin
      @(posedge clk);
    end
    source.abandon();
    board.abandon();
    serial = source.queue_strip(0, store.at_least(first, count, 250, 1), SHAPE_FULL);
    for (int lane = 1; lane < num_lanes; lane++) begin
      queue_plain(lane, store.at_least(first, count, 100, lane));
    end
    wait_idle(20000, "after rst_n");
    expect_reg(REG_ISOLATE, 0, all_lanes(), "ISOLATE after rst_n alone");
    expect_reg(REG_LANE_RESET, 0, all_lanes(), "LANE_RESET after rst_n alone");
    check_strips_done("after rst_n");

    // ring_rst_n alone
    for (int lane = 0; lane < num_lanes; lane++) begin
      queue_plain(lane, store.at_least(first, count, 250, lane));
      queue_plain(lane, store.at_least(first, count, 250, lane + 3));
    end
    wait_cycles(150);
    check_mid_strip(all_lanes(), "ring_rst_n alone");
    for (int lane = 0; lane < num_lanes; lane++) begin
      stop_lane(lane);
    end
    ring_reset_left = 3;
    void'(ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_ISOLATE), 32'h0}, 1));
    id = ring_post('{1'b1, 1'b0, 1'b0, RING_BASE + 16'(REG_ISOLATE), 32'h0});
    void'(ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_DROPPED), 32'hFF}));
    ring_wait(id, result);
    if (!result.ack || result.data != all_lanes()) begin
      fail($sformatf("ISOLATE read in the first ring cycle after ring_rst_n came back with ack %0b, data %08h", result.ack,
                     result.data));
    end
    expect_reg(REG_LANE_RESET, all_lanes(), 32'hFFFF_FFFF, "LANE_RESET after ring_rst_n");
    wait_quiet(20000, "after ring_rst_n");
    settle_lanes(all_lanes(), "after ring_rst_n");
    check_strips_done("after ring_rst_n");
    clear_aborted();
    reg_write(REG_LANE_RESET, 0);
    reg_write(REG_ISOLATE, 0);
    wait_cycles(SETTLE_CYCLES);
    for (int lane = 0; lane < num_lanes; lane++) begin
      source.hold[lane] = 0;
      queue_plain(lane, store.at_least(first, count, 100, lane + 5), SHAPE_RANDOM);
    end
    wait_idle(20000, "strips after ring_rst_n");

    // lane reset with a stalled beat
    probe = store.at_least(first, count, 700, 0);
    serial = source.queue_strip(stalled_lane, probe, SHAPE_FULL, 0, 1);
    wait_cycles(100);
    ready_mode = READY_NEVER;
    begin
      int stalled;
      longint deadline;
      stalled = 0;
      deadline = cycle + 5000;
      while (stalled < 8 && cycle < deadline) begin
        @(posedge clk);
        stalled = (source.presenting && source.present_tid == stalled_lane && !s_axis_tready) ? stalled + 1 : 0;
      end
      if (stalled < 8) begin
        fail($sformatf("lane %0d never held back s_axis", stalled_lane));
      end
    end
    for (int lane = 0; lane < num_lanes; lane++) begin
      if (lane != stalled_lane) begin
        queue_plain(lane, store.at_least(first, count, 100, lane + 2));
      end
    end
    check_mid_strip(32'd1 << stalled_lane, "lane reset with a stalled beat");
    stop_lane(stalled_lane);
    reg_write(REG_LANE_RESET, 32'd1 << stalled_lane);
    ready_mode = READY_ALWAYS;
    begin
      longint deadline;
      bit others_busy;
      deadline = cycle + 10000;
      others_busy = 1;
      while (others_busy && cycle < deadline) begin
        @(posedge clk);
        others_busy = 0;
        for (int lane = 0; lane < num_lanes; lane++) begin
          if (lane != stalled_lane && (board.expected[lane].size() > 0 || source.beats[lane].size() > 0)) begin
            others_busy = 1;
          end
        end
      end
      if (others_busy) begin
        source.report($sformatf("other lanes while lane %0d is held in reset", stalled_lane));
      end
    end
    wait_quiet(10000, $sformatf("lane %0d reset", stalled_lane));
    reg_read(REG_DROPPED, value);
    if (!value[stalled_lane]) begin
      fail($sformatf("DROPPED reads %02h after beats of lane %0d met its reset", value, stalled_lane));
    end
    settle_lanes(32'd1 << stalled_lane, $sformatf("lane %0d reset", stalled_lane));
    if (board.completed_serial[serial]) begin
      fail($sformatf("the strip on lane %0d completed although its beat was stalled when the lane was reset",
                     stalled_lane));
    end
    check_aborted($sformatf("lane %0d reset", stalled_lane));

    // Release with a one-beat strip offered at once, which is delivered or
    // dropped whole, then the restarted strip, which is delivered since it is
    // accepted more than 8 cycles after the capturing edge.
    id = ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_LANE_RESET), 32'h0});
    ring_wait_capture(id);
    serial = source.queue_strip(stalled_lane, tiny_strip(first, count), SHAPE_FULL, 0, 1);
    source.delay_strip(stalled_lane, source.queue_strip(stalled_lane, probe, SHAPE_FULL), 9);
    source.hold[stalled_lane] = 0;
    wait_quiet(10000, $sformatf("lane %0d restart", stalled_lane));
    settle_lanes(32'd1 << stalled_lane, $sformatf("lane %0d restart", stalled_lane));
    note($sformatf("lane %0d reset with a stalled beat: the strip offered as it left reset delivered %0b", stalled_lane,
                   board.completed_serial[serial]));
    check_strips_done($sformatf("after the lane %0d reset", stalled_lane));

    // lane reset near a strip boundary
    begin
      int strip_a;
      int strip_b;
      int serial_a;
      int serial_b;
      int done_before;
      int done_now;
      longint deadline;
      strip_a = store.at_least(first, count, 600, 0);
      strip_b = store.at_least(first, count, 250, 3);
      done_before = board.completed[boundary_lane];
      serial_a = source.queue_strip(boundary_lane, strip_a, SHAPE_FULL, 0, 1);
      serial_b = source.queue_strip(boundary_lane, strip_b, SHAPE_FULL, 0, 1);
      while (!board.first_cycle.exists(serial_b)) begin
        @(posedge clk);
      end
      check_mid_strip(32'd1 << boundary_lane, "lane reset near a strip boundary");
      stop_lane(boundary_lane);
      reg_write(REG_LANE_RESET, 32'd1 << boundary_lane);

      // count read once idle
      deadline = cycle + 5000;
      do begin
        wait_cycles(COPY_CYCLES);
        reg_read(REG_STATUS, value);
      end while (value[boundary_lane] && cycle < deadline);
      if (value[boundary_lane]) begin
        fail($sformatf("STATUS reads %08h long after lane %0d was reset", value, boundary_lane));
      end
      reg_read(REG_STRIPS_DONE + 8'(4 * boundary_lane), value);
      done_now = int'(value[15:0]);
      wait_quiet(5000, $sformatf("lane %0d reset near a strip boundary", boundary_lane));
      settle_lanes(32'd1 << boundary_lane, $sformatf("lane %0d reset", boundary_lane));
      if (done_now != board.completed[boundary_lane]) begin
        fail($sformatf("STRIPS_DONE of lane %0d reads %0d after the reset, and %0d strips left complete", boundary_lane,
                       done_now, board.completed[boundary_lane]));
      end
      note($sformatf("lane %0d reset near a strip boundary: %0d of strips A and B completed", boundary_lane,
                     done_now - done_before));
      if (board.completed_serial[serial_b] && !board.completed_serial[serial_a]) begin
        fail($sformatf("strip B completed on lane %0d although strip A ahead of it was aborted", boundary_lane));
      end

      // resend uncounted strips
      reg_write(REG_LANE_RESET, 0);
      wait_cycles(SETTLE_CYCLES);
      source.hold[boundary_lane] = 0;
      if (done_now - done_before < 1) begin
        queue_plain(boundary_lane, strip_a);
      end
      if (done_now - done_before < 2) begin
        queue_plain(boundary_lane, strip_b);
      end
      wait_idle(10000, $sformatf("lane %0d strips sent again", boundary_lane));
    end
    last_beat_held(stalled_lane, medium_strip(first, count), REG_LANE_RESET, "lane reset with the TLAST beat at m_axis");
    check_aborted("end of resets");
    check_strips_done("end of resets");

    // rst_n at one edge, packets open
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int lane = 0; lane < num_lanes; lane++) begin
      queue_plain(lane, store.at_least(first, count, 250, lane));
    end
    begin
      longint deadline;
      bit all_open;
      deadline = cycle + 3000;
      all_open = 0;
      while (!all_open && cycle < deadline) begin
        @(posedge clk);
        all_open = 1;
        for (int lane = 0; lane < num_lanes; lane++) begin
          all_open &= board.packet_open[lane];
        end
      end
      if (!all_open) begin
        fail("the lanes never had their packets open at once on m_axis");
      end
    end
    reset_cycles_left = 1;
    @(negedge rst_n);
    source.abandon();
    board.abandon();
    ready_mode = READY_ALWAYS;
    for (int lane = 0; lane < num_lanes; lane++) begin
      queue_plain(lane, store.at_least(first, count, 100, lane + 1), SHAPE_RANDOM);
    end
    wait_idle(20000, "after rst_n at one edge");
    check_strips_done("after rst_n at one edge");

    // With +copy_resets=N, N resets at clk cycles that step across the status copies, each after a strip
    // has completed: rst_n at one edge, and every fourth time ring_rst_n, every eighth time with rst_n
    // inside it. The bridge's copy check, built beside the bench, judges them.
    copy_resets = 0;
    void'($value$plusargs("copy_resets=%d", copy_resets));
    for (int turn = 0; turn < copy_resets; turn++) begin
      longint deadline;
      serial = source.queue_strip(turn % num_lanes, tiny_strip(first, count), SHAPE_FULL);
      deadline = cycle + 2000;
      while (!board.completed_serial[serial] && cycle < deadline) begin
        @(posedge clk);
      end
      if (!board.completed_serial[serial]) begin
        fail($sformatf("the strip before reset %0d across the status copies did not complete", turn));
      end
      wait_cycles(SWEEP_STEPS + turn % SWEEP_STEPS);
      if (turn % 4 == 3) begin
        ring_reset_left = 3;
        if (turn % 8 == 7) begin
          reset_cycles_left = 1;
          @(negedge rst_n);
          source.abandon();
          board.abandon();
        end
        reg_write(REG_LANE_RESET, 0);
        reg_write(REG_ISOLATE, 0);
        wait_cycles(SETTLE_CYCLES);
      end else begin
        reset_cycles_left = 1;
        @(negedge rst_n);
        source.abandon();
        board.abandon();
      end
    end
    if (copy_resets > 0) begin
      wait_idle(20000, "after the resets across the status copies");
      check_strips_done("after the resets across the status copies");
    end
  endtask

  // Isolation releases: a strip accepted within 8 cycles of the capturing
  // edge meets the 16-cycle hold and is dropped whole; one accepted 24 or more
  // cycles after it is delivered.
  task automatic release_isolation(logic [31:0] lanes, int first, int count, string what);
    int id;
    int serial;
    int tiny;
    tiny = tiny_strip(first, count);
    id = ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_ISOLATE), ~lanes & all_lanes()});
    ring_wait_capture(id);
    for (int lane = 0; lane < num_lanes; lane++) begin
      if (lanes[lane]) begin
        serial = source.queue_strip(lane, tiny, SHAPE_FULL, 0, 0, 1);
        board.vanish_deadline[serial] = cycle + 8;
        source.hold[lane] = 0;
        serial = source.queue_strip(lane, store.at_least(first, count, 200, lane), SHAPE_RANDOM);
        source.delay_strip(lane, serial, 24);
      end
    end
    wait_quiet(10000, what);
    settle_lanes(lanes, what);
    wait_idle(10000, what);
  endtask

  // Lane 4, or the lane that +isolated_lane gives, is isolated in mid-strip.
  task automatic run_isolation();
    int first;
    int count;
    int serial;
    int lane_off;
    logic [31:0] lane_bit;
    logic [31:0] value;

    store.load(case_dir, "mixed", first, count);
    if (count == 0) begin
      return;
    end
    start_dut(all_lanes());
    lane_off = 4;
    void'($value$plusargs("isolated_lane=%d", lane_off));
    if (lane_off < 0 || lane_off >= num_lanes) begin
      fail($sformatf("lane %0d isolated, of %0d lanes", lane_off, num_lanes));
      return;
    end
    lane_bit = 32'd1 << lane_off;

    // isolation mid-strip
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    serial = source.queue_strip(lane_off, store.longest(first, count), SHAPE_FULL, 0, 1);
    for (int lane = 0; lane < num_lanes; lane++) begin
      if (lane != lane_off) begin
        queue_plain(lane, store.at_least(first, count, 250, lane));
      end
    end
    while (!board.packet_open[lane_off] && !board.completed_serial[serial]) begin
      @(posedge clk);
    end
    if (board.completed_serial[serial]) begin
      fail($sformatf("lane %0d finished its strip before it could be isolated", lane_off));
    end
    check_mid_strip(lane_bit, "isolation mid-strip");
    stop_lane(lane_off);
    reg_write(REG_ISOLATE, lane_bit);
    if (scan_out[4 * lane_off +: 4] != 4'd0) begin
      fail($sformatf("scan_out of isolated lane %0d reads %h", lane_off, scan_out[4 * lane_off +: 4]));
    end
    ready_mode = READY_ALWAYS;
    wait_quiet(10000, $sformatf("lane %0d isolated", lane_off));
    if (board.aborted[lane_off] == 0) begin
      fail($sformatf("lane %0d was isolated with its packet open, and the packet was not closed with TUSER", lane_off));
    end
    settle_lanes(lane_bit, $sformatf("lane %0d isolated", lane_off));
    check_aborted($sformatf("lane %0d isolated", lane_off));
    reg_read(REG_STATUS, value);
    if (value[lane_off] || value[8 + lane_off]) begin
      fail($sformatf("STATUS reads %08h with lane %0d isolated and idle", value, lane_off));
    end
    release_isolation(lane_bit, first, count, $sformatf("lane %0d released", lane_off));
    last_beat_held(lane_off, medium_strip(first, count), REG_ISOLATE, "isolation with the TLAST beat at m_axis");

    // The lane is isolated again while m_axis is stopped and every lane has
    // beats waiting, so that its closing beat waits beside theirs.
    reg_write(REG_ISOLATE, 0);
    wait_cycles(SETTLE_CYCLES);
    serial = source.queue_strip(lane_off, store.longest(first, count), SHAPE_FULL, 0, 1);
    for (int lane = 0; lane < num_lanes; lane++) begin
      if (lane != lane_off) begin
        queue_plain(lane, store.at_least(first, count, 250, 3));
      end
    end
    while (!board.packet_open[lane_off] && !board.completed_serial[serial]) begin
      @(posedge clk);
    end
    if (board.completed_serial[serial]) begin
      fail($sformatf("lane %0d finished its strip before it could be isolated behind a stopped m_axis", lane_off));
    end
    ready_mode = READY_NEVER;
    wait_cycles(200);
    check_mid_strip(lane_bit, "isolation behind a stopped m_axis");
    stop_lane(lane_off);
    reg_write(REG_ISOLATE, lane_bit);
    wait_cycles(SETTLE_CYCLES);
    ready_mode = READY_ALWAYS;
    wait_quiet(10000, $sformatf("lane %0d isolated behind a stopped m_axis", lane_off));
    if (board.aborted[lane_off] == 0) begin
      fail($sformatf("lane %0d was isolated behind a stopped m_axis, and its packet was not closed with TUSER", lane_off));
    end
    settle_lanes(lane_bit, $sformatf("lane %0d isolated behind a stopped m_axis", lane_off));
    check_aborted($sformatf("lane %0d isolated behind a stopped m_axis", lane_off));
    source.hold[lane_off] = 0;

    // lanes off
    reg_write(REG_ISOLATE, all_lanes());
    wait_cycles(SETTLE_CYCLES);
    board.lanes_off = 1;
    if ((scan_out & ((SCAN_BITS'(1) << (4 * num_lanes)) - 1)) != '0) begin
      fail($sformatf("scan_out reads %h with every lane isolated", scan_out));
    end
    for (int lane = 0; lane < num_lanes; lane++) begin
      void'(source.queue_strip(lane, store.at_least(first, count, 50, lane), SHAPE_RANDOM, 0, 0, 1));
    end
    wait_quiet(10000, "lanes off");
    wait_cycles(COPY_CYCLES);
    reg_read(REG_STATUS, value);
    if (value[15:0] != 16'd0) begin
      fail($sformatf("STATUS reads %08h with every lane isolated", value));
    end
    settle_lanes(all_lanes(), "lanes off");
    board.lanes_off = 0;

    // power back on
    for (int lane = 0; lane < num_lanes; lane++) begin
      source.hold[lane] = 1;
    end
    release_isolation(all_lanes(), first, count, "lanes powered back");
    check_strips_done("isolation");
  endtask

  // The lane's done bit and BIST_FAIL clear once the reset has reached the copy, which reads captured 9 or
  // more ring_clk cycles after the write are sure to see, and stay clear after the release. The other bits
  // of BIST_STATE do not change.
  task automatic bist_reset_clears(int lane, logic [7:0] offset, string what);
    logic [31:0] held;
    logic [31:0] earlier;
    logic [31:0] others;
    longint after;
    frame_t result;
    int write;
    int reads[$];

    reg_read(offset, held);
    reg_read(REG_BIST_STATE, earlier);
    if (!earlier[8 + lane]) begin
      fail($sformatf("%s: BIST_STATE reads %08h before the write, and the run on lane %0d has ended", what, earlier, lane));
    end
    others = 32'hFFFF & ~(32'h100 << lane);
    for (int step = 0; step < 2; step++) begin
      reads.delete();
      write = post_write(offset, (step == 0) ? held | (32'd1 << lane) : held);
      for (int i = 0; i < 4 + COPY_RING_CYCLES; i++) begin
        reads.push_back(post_read(REG_BIST_STATE));
      end
      reads.push_back(post_read(REG_BIST_FAIL + 8'(4 * lane)));
      foreach (reads[i]) begin
        ring_wait(reads[i], result);
        after = ring_capture_tick[reads[i]] - ring_capture_tick[write];
        if (i == reads.size() - 1) begin
          if (result.data != 0) begin
            fail($sformatf("%s: BIST_FAIL of lane %0d reads %08h %0s", what, lane, result.data,
                           (step == 0) ? "after the write" : "after the release"));
          end
        end else if ((result.data & others) != (earlier & others)) begin
          fail($sformatf("%s: BIST_STATE reads %08h, and the bits of the other lanes read %08h before", what,
                         result.data, earlier & others));
        end else if (result.data[8 + lane] && (step == 1 || after > COPY_RING_CYCLES)) begin
          fail($sformatf("%s: BIST_STATE shows lane %0d done %0d ring_clk cycles after the %0s", what, lane, after,
                         (step == 0) ? "write" : "release"));
        end
      end
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  // One BIST start for every lane: lanes 0 and 1 idle, the last lane isolated,
  // the one before it busy, and the lanes between racing the first beat of a
  // strip at different offsets from the start.
  task automatic run_bist();
    int first;
    int count;
    int id;
    int busy;
    int busy_lane;
    int isolated_lane;
    int race[MAX_LANES];
    longint capture;
    logic [31:0] state;
    logic [31:0] refused;
    logic [31:0] dropped;
    logic [31:0] finished;
    int held_first;
    int held_count;

    store.load(case_dir, "mixed", first, count);
    store.load(case_dir, "held", held_first, held_count);
    if (count == 0 || held_count < HELD_STRIPS) begin
      return;
    end
    read_id();
    busy_lane = num_lanes - 2;
    isolated_lane = num_lanes - 1;
    start_dut(all_lanes() & ~(32'd1 << isolated_lane));
    reg_write(REG_DROPPED, 32'hFF);

    // the busy lane pauses in mid-strip, so that its beats hold back no racing beat
    busy = source.queue_strip(busy_lane, store.longest(first, count), SHAPE_FULL);
    while (!board.first_cycle.exists(busy)) begin
      @(posedge clk);
    end
    wait_cycles(30);
    source.not_before[busy_lane] = cycle + 400;
    wait_cycles(150);
    id = ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_BIST_START), all_lanes()});
    while (!ring_drive_cycle.exists(id)) begin
      @(posedge clk);
    end
    // the frame is captured nine clk cycles after it is driven
    for (int lane = 2; lane < busy_lane; lane++) begin
      source.not_before[lane] = ring_drive_cycle[id] + longint'(7 + 10 * (lane - 2) / (busy_lane - 3));
      race[lane] = source.queue_strip(lane, tiny_strip(first, count), SHAPE_FULL, 0, 1);
    end
    ring_wait_capture(id);
    capture = ring_capture_cycle[id];
    wait_cycles(COPY_CYCLES);
    reg_read(REG_BIST_REFUSED, refused);
    reg_read(REG_BIST_STATE, state);
    if (refused[1:0] != 2'b00 || state[1:0] != 2'b11) begin
      fail($sformatf("starts on idle lanes 0 and 1: BIST_REFUSED reads %02h, BIST_STATE %08h", refused, state));
    end
    if (!refused[busy_lane] || !refused[isolated_lane] || state[busy_lane] || state[isolated_lane]) begin
      fail($sformatf("starts on busy lane %0d and isolated lane %0d: BIST_REFUSED reads %02h, BIST_STATE %08h", busy_lane,
                     isolated_lane, refused, state));
    end

    // strip and lane reset during a run
    void'(source.queue_strip(0, store.at_least(first, count, 20, 1), SHAPE_FULL, 0, 0, 1));
    reg_write(REG_LANE_RESET, 32'h2);
    wait_cycles(COPY_CYCLES);
    reg_write(REG_LANE_RESET, 32'h0);
    wait_cycles(COPY_CYCLES);
    reg_read(REG_BIST_STATE, state);
    if (state[1] || state[9]) begin
      fail($sformatf("BIST_STATE reads %08h after lane 1 was reset during its run", state));
    end

    // run length
    finished = all_lanes() & ~refused & ~32'h2;
    while (cycle < capture + 3000 + COPY_CYCLES) begin
      @(posedge clk);
    end
    reg_read(REG_BIST_STATE, state);
    if (state[7:0] != 8'd0 || state[15:8] != finished[7:0]) begin
      fail($sformatf("BIST_STATE reads %08h 3,000 cycles after the start, and runs were started on lanes %02h", state,
                     finished));
    end
    for (int lane = 0; lane < num_lanes; lane++) begin
      expect_reg(REG_BIST_FAIL + 8'(4 * lane), 0, 32'hFFFF_FFFF, "BIST fail bits");
    end
    if (!board.completed_serial[busy]) begin
      fail($sformatf("the strip on lane %0d did not complete while other lanes ran BIST", busy_lane));
    end

    wait_quiet(10000, "BIST runs");
    reg_read(REG_DROPPED, dropped);
    for (int lane = 2; lane < busy_lane; lane++) begin
      longint offset;
      offset = board.first_cycle.exists(race[lane]) ? board.first_cycle[race[lane]] - capture : 0;
      if (refused[lane]) begin
        note($sformatf("lane %0d refused the start, first beat %0d cycles after the start was captured", lane, offset));
        if (!board.completed_serial[race[lane]]) begin
          fail($sformatf("lane %0d refused the BIST start, but its strip did not complete", lane));
        end
        // a start takes effect within 4 cycles of its capture, and one more covers the count's rounding
        if (offset > 5) begin
          fail($sformatf("lane %0d refused a start on an idle lane, and its first beat came %0d cycles after the start was captured",
                         lane, offset));
        end
      end else begin
        note($sformatf("lane %0d ran BIST, first beat %0d cycles after the start was captured", lane, offset));
        if (offset < 0) begin
          fail($sformatf("lane %0d ran BIST although a strip for it was accepted %0d cycles before the start", lane,
                         -offset));
        end
        if (board.completed_serial[race[lane]]) begin
          fail($sformatf("lane %0d ran BIST although its strip was delivered", lane));
        end else if (!dropped[lane]) begin
          fail($sformatf("lane %0d ran BIST, and its strip vanished without a dropped-beat flag", lane));
        end
      end
      source.not_before[lane] = 0;
      void'(board.settle(lane));
    end
    settle_lanes(32'h1, "strip sent during BIST");
    reg_write(REG_BIST_REFUSED, 32'hFF);
    bist_reset_clears(0, REG_LANE_RESET, "lane reset after a BIST run");

    // strips after BIST
    reg_write(REG_ISOLATE, 0);
    wait_cycles(SETTLE_CYCLES);
    for (int lane = 0; lane < num_lanes; lane++) begin
      queue_plain(lane, store.at_least(first, count, 250, lane + 2), SHAPE_RANDOM);
    end
    wait_idle(10000, "strips after BIST");
    check_strips_done("bist");

    held_starts(held_first);
    bist_every_lane(held_first);
    check_strips_done("bist on every lane");
  endtask

  // Starts on lanes whose strips are in while m_axis is stopped. Every stream
  // is longer than the top holds for one lane, so each lane still holds codes
  // and must refuse.
  task automatic held_starts(int held_first);
    logic [31:0] refused;
    logic [31:0] state;
    for (int round = 0; round < 6; round++) begin
      ready_mode = READY_NEVER;
      for (int lane = 0; lane < num_lanes; lane++) begin
        queue_plain(lane, held_first + (lane + 2 * round) % HELD_LONG, SHAPE_FULL);
      end
      while (!source.idle()) begin
        @(posedge clk);
      end
      wait_cycles(150);
      reg_write(REG_BIST_START, all_lanes());
      wait_cycles(COPY_CYCLES);
      reg_read(REG_BIST_REFUSED, refused);
      reg_read(REG_BIST_STATE, state);
      if (refused != all_lanes() || state[7:0] != 8'd0) begin
        fail($sformatf("starts on lanes holding codes behind a stopped m_axis: BIST_REFUSED reads %02h, BIST_STATE %08h",
                       refused, state));
      end
      reg_write(REG_BIST_REFUSED, all_lanes());
      ready_mode = READY_ALWAYS;
      wait_idle(5000, "strips held behind a stopped m_axis");
    end
  endtask

  // a run on every lane
  task automatic bist_every_lane(int held_first);
    logic [31:0] refused;
    logic [31:0] state;
    int id;
    longint capture;
    id = ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_BIST_START), all_lanes()});
    ring_wait_capture(id);
    capture = ring_capture_cycle[id];
    wait_cycles(COPY_CYCLES);
    reg_read(REG_BIST_REFUSED, refused);
    reg_read(REG_BIST_STATE, state);
    if (refused != 32'd0 || state[7:0] != all_lanes() || state[15:8] != 8'd0) begin
      fail($sformatf("starts on every idle lane: BIST_REFUSED reads %02h, BIST_STATE %08h during the runs", refused,
                     state));
    end
    // ten operations on each of 256 rows, one a cycle, take 2,560 cycles at least
    while (cycle < capture + BIST_SHORTEST - 160) begin
      @(posedge clk);
    end
    reg_read(REG_BIST_STATE, state);
    if (state[7:0] != all_lanes() || state[15:8] != 8'd0) begin
      fail($sformatf("BIST_STATE reads %08h %0d cycles after a start on every lane, before March C- can end", state,
                     BIST_SHORTEST - 160));
    end
    while (cycle < capture + 3000 + COPY_CYCLES) begin
      @(posedge clk);
    end
    reg_read(REG_BIST_STATE, state);
    if (state[7:0] != 8'd0 || state[15:8] != all_lanes()) begin
      fail($sformatf("BIST_STATE reads %08h 3,000 cycles after a start on every lane", state));
    end
    for (int lane = 0; lane < num_lanes; lane++) begin
      logic [31:0] fail_bits;
      reg_read(REG_BIST_FAIL + 8'(4 * lane), fail_bits);
      note($sformatf("BIST on every lane: lane %0d done %0b, BIST_FAIL reads %08h", lane, state[8 + lane], fail_bits));
      if (fail_bits != 0) begin
        fail($sformatf("BIST fail bits after a run on every lane: register %02h reads %08h, expected 00000000",
                       REG_BIST_FAIL + 8'(4 * lane), fail_bits));
      end
    end
    bist_reset_clears(num_lanes - 1, REG_ISOLATE, "isolation after a BIST run");
    for (int lane = 0; lane < num_lanes; lane++) begin
      queue_plain(lane, held_first + HELD_LONG - 1 - lane, SHAPE_RANDOM);
    end
    wait_idle(10000, "strips after BIST on every lane");
  endtask

  // STATUS and STRIPS_DONE of the lane alternate on consecutive ring_clk cycles from the strip's first beat
  // on. The first STATUS read that shows the lane idle after one that showed it busy must be followed by a
  // count that includes the strip. Each strip starts one clk cycle later against ring_clk than the one
  // before, so that the strips' ends sweep over three ring_clk cycles of copies.
  task automatic idle_with_count(int strip, int turns);
    longint start;
    frame_t status;
    frame_t done;
    int reads[$];
    int expected[$];

    wait_cycles(COPY_CYCLES);
    @(posedge ring_clk);
    start = ring_cycle;
    for (int turn = 0; turn < turns; turn++) begin
      int lane;
      lane = turn % num_lanes;
      while (ring_cycle < start + longint'(SWEEP_SPACING * turn)) begin
        @(posedge ring_clk);
      end
      wait_cycles(turn % SWEEP_STEPS);
      if (!source.idle() || board.expected[lane].size() > 0) begin
        fail($sformatf("lane %0d was not idle when its strip of the sweep was due", lane));
      end
      expected.push_back(board.completed[lane] + 1);
      for (int i = 0; i < SWEEP_PAIRS; i++) begin
        reads.push_back(post_read(REG_STATUS));
        reads.push_back(post_read(REG_STRIPS_DONE + 8'(4 * lane)));
      end
      queue_plain(lane, strip);
    end

    for (int turn = 0; turn < turns; turn++) begin
      int lane;
      bit busy_seen;
      bit idle_seen;
      lane = turn % num_lanes;
      busy_seen = 0;
      idle_seen = 0;
      for (int i = 0; i < SWEEP_PAIRS && !idle_seen; i++) begin
        int status_id;
        int done_id;
        status_id = reads[2 * (turn * SWEEP_PAIRS + i)];
        done_id = reads[2 * (turn * SWEEP_PAIRS + i) + 1];
        ring_wait(status_id, status);
        ring_wait(done_id, done);
        if (ring_capture_tick[done_id] != ring_capture_tick[status_id] + 1) begin
          fail($sformatf("STATUS and STRIPS_DONE of lane %0d were not read on consecutive ring_clk cycles", lane));
        end
        if (status.data[lane]) begin
          busy_seen = 1;
        end else if (busy_seen) begin
          idle_seen = 1;
          if (done.data[15:0] != 16'(expected[turn])) begin
            fail($sformatf("STATUS shows lane %0d idle after its strip, and STRIPS_DONE read on the next ring_clk cycle is %0d, not %0d (strip %0d of the sweep)",
                           lane, done.data[15:0], 16'(expected[turn]), turn));
          end
        end
      end
      if (!idle_seen) begin
        fail($sformatf("STATUS did not show lane %0d busy and then idle within %0d reads of its strip (strip %0d of the sweep)",
                       lane, SWEEP_PAIRS, turn));
      end
    end
    wait_idle(5000, "strips of the sweep");
  endtask

  task automatic run_ring();
    int first;
    int count;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] id_value;
    frame_t result;
    logic [7:0] offsets[$];
    logic [31:0] values[$];
    logic [15:0] outside[$];
    int ids[$];

    store.load(case_dir, "short", first, count);
    if (count == 0) begin
      return;
    end
    read_id();
    mask = all_lanes();
    id_value = {ID_MAGIC, ID_VERSION, 8'(num_lanes)};

    // reset values
    offsets = '{REG_ISOLATE, REG_LANE_RESET, REG_BIST_START, REG_BIST_STATE, REG_BIST_REFUSED, REG_STATUS, REG_DROPPED,
                REG_ABORTED, REG_BAD_TID};
    values = '{mask, mask, 0, 0, 0, 0, 0, 0, 0};
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      offsets.push_back(REG_BIST_FAIL + 8'(4 * lane));
      offsets.push_back(REG_STRIPS_DONE + 8'(4 * lane));
      values.push_back(0);
      values.push_back(0);
    end
    expect_regs(offsets, values, "reset value");
    offsets = '{8'h01, 8'h05, 8'h06, 8'h0B, 8'h28, 8'h2C, 8'h3C, 8'h60, 8'h7C, 8'hA0, 8'hC0, 8'hFF};
    values.delete();
    foreach (offsets[i]) begin
      values.push_back(0);
    end
    expect_regs(offsets, values, "unmapped offset");
    write_regs(offsets, 32'hFFFF_FFFF);
    expect_regs(offsets, values, "unmapped offset after a write");
    expect_reg(REG_ISOLATE, mask, 32'hFFFF_FFFF, "ISOLATE after writes next to it");
    expect_reg(REG_LANE_RESET, mask, 32'hFFFF_FFFF, "LANE_RESET after writes next to it");

    // read-only registers
    offsets = '{REG_ID, REG_BIST_STATE, REG_STATUS, REG_ABORTED, REG_BIST_FAIL, REG_STRIPS_DONE, REG_BIST_START};
    values = '{id_value, 0, 0, 0, 0, 0, 0};
    offsets.pop_back();
    values.pop_back();
    write_regs(offsets, 32'hFFFF_FFFF);
    reg_write(REG_BIST_START, 32'h0);
    wait_cycles(COPY_CYCLES);
    offsets.push_back(REG_BIST_START);
    values.push_back(0);
    expect_regs(offsets, values, "read-only register after a write");

    // read-write registers
    reg_write(REG_ISOLATE, 32'hFFFF_FFA5);
    expect_reg(REG_ISOLATE, 32'hA5 & mask, 32'hFFFF_FFFF, "ISOLATE after a write");
    reg_write(REG_LANE_RESET, 32'hFFFF_FF5A);
    expect_reg(REG_LANE_RESET, 32'h5A & mask, 32'hFFFF_FFFF, "LANE_RESET after a write");
    reg_write(REG_ISOLATE, mask);
    reg_write(REG_LANE_RESET, mask);

    // frames passing by
    outside = '{16'h0000, 16'h00FC, 16'h0200, 16'h0204, 16'h8104, 16'hFFFC};
    foreach (outside[i]) begin
      ring_wait(ring_post('{1'b1, 1'(i % 2), 1'b0, outside[i], 32'h1234_5678 + 32'(i)}), result);
    end
    ring_wait(ring_post('{1'b1, 1'b1, 1'b1, RING_BASE + 16'(REG_ISOLATE), 32'h0}), result);
    ring_wait(ring_post('{1'b1, 1'b0, 1'b1, RING_BASE + 16'(REG_ID), 32'hCAFE_F00D}), result);
    ring_wait(ring_post('{1'b0, 1'b1, 1'b0, RING_BASE + 16'(REG_ISOLATE), 32'h0}), result);
    expect_reg(REG_ISOLATE, mask, 32'hFFFF_FFFF, "ISOLATE after frames that must pass by");

    // frames back to back
    ids.push_back(ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_ISOLATE), 32'h3C}));
    for (int i = 0; i < 5; i++) begin
      ids.push_back(ring_post('{1'b1, 1'b0, 1'b0, RING_BASE + 16'((i % 2 == 0) ? REG_ISOLATE : REG_ID), 32'h0}));
    end
    ids.push_back(ring_post('{1'b1, 1'b1, 1'b0, RING_BASE + 16'(REG_ISOLATE), mask}));
    ids.push_back(ring_post('{1'b1, 1'b0, 1'b0, RING_BASE + 16'(REG_ISOLATE), 32'h0}));
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
      if (i >= 1 && i <= 5 && result.data != ((i % 2 == 1) ? (32'h3C & mask) : id_value)) begin
        fail($sformatf("back-to-back frame %0d read %08h", i, result.data));
      end
      if (i == 7 && result.data != mask) begin
        fail($sformatf("ISOLATE read %08h right after a write of %08h", result.data, mask));
      end
    end

    // refused starts
    reg_write(REG_BIST_START, 32'hFF);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BIST_START, 0, 32'hFFFF_FFFF, "BIST_START after a write");
    expect_reg(REG_BIST_REFUSED, mask, 32'hFFFF_FFFF, "BIST starts on lanes in reset");
    expect_reg(REG_BIST_STATE, 0, 32'hFFFF_FFFF, "BIST_STATE after refused starts");
    reg_write(REG_BIST_REFUSED, 32'h0);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BIST_REFUSED, mask, 32'hFFFF_FFFF, "BIST_REFUSED after writing 0");
    reg_write(REG_BIST_REFUSED, 32'h15);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BIST_REFUSED, 32'hEA & mask, 32'hFFFF_FFFF, "BIST_REFUSED after clearing bits 0, 2 and 4");
    reg_write(REG_BIST_REFUSED, 32'hFFFF_FFFF);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BIST_REFUSED, 0, 32'hFFFF_FFFF, "BIST_REFUSED after clearing all");

    // dropped-beat flags
    for (int lane = 0; lane < num_lanes; lane++) begin
      void'(source.queue_strip(lane, first + 1 + lane % 2, SHAPE_FULL, 0, 0, 1));
    end
    wait_quiet(5000, "beats to lanes in reset");
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_DROPPED, mask, 32'hFFFF_FFFF, "DROPPED after beats to every lane in reset");
    reg_write(REG_DROPPED, 32'h0);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_DROPPED, mask, 32'hFFFF_FFFF, "DROPPED after writing 0");
    reg_write(REG_DROPPED, 32'h15);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_DROPPED, 32'hEA & mask, 32'hFFFF_FFFF, "DROPPED after clearing bits 0, 2 and 4");
    reg_write(REG_DROPPED, 32'hEA);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED after clearing the other bits");
    for (int lane = 0; lane < num_lanes; lane++) begin
      void'(board.settle(lane));
    end

    // TIDs naming no lane
    for (int tid = num_lanes; tid < TIDS; tid += 3) begin
      queue_plain(tid, first + tid % count, SHAPE_SINGLE);
      note($sformatf("TID %0d names no lane: %0d beats sent", tid, source.beats[tid].size()));
    end
    wait_quiet(5000, "beats with a TID naming no lane");
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BAD_TID, source.bad_tid_beats, 32'hFFFF_FFFF, "BAD_TID count");
    expect_reg(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED after beats with a TID naming no lane");
    reg_write(REG_BAD_TID, 32'h0);
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_BAD_TID, 0, 32'hFFFF_FFFF, "BAD_TID after a write");

    // completed strips
    reg_write(REG_LANE_RESET, 0);
    reg_write(REG_ISOLATE, 0);
    wait_cycles(SETTLE_CYCLES);
    for (int lane = 0; lane < num_lanes; lane++) begin
      for (int k = 0; k <= lane; k++) begin
        queue_plain(lane, first + (lane + k) % count, SHAPE_FULL);
      end
    end
    wait_idle(20000, "strips on every lane");
    wait_cycles(COPY_CYCLES);
    check_strips_done("ring");
    for (int lane = 0; lane < num_lanes; lane++) begin
      note($sformatf("TID %0d: %0d strips complete on lane %0d", lane, board.completed[lane], lane));
    end
    idle_with_count(store.of_length(first, count, 16), SWEEP_STEPS);

    // open strip in STATUS
    void'(source.queue_strip(num_lanes - 1, store.at_least(first, count, 40, 0), SHAPE_FULL));
    source.beats[num_lanes - 1][1].gap_before = 400;
    wait_cycles(150);
    reg_read(REG_STATUS, value);
    if (!value[num_lanes - 1] || !value[8 + num_lanes - 1]) begin
      fail($sformatf("STATUS reads %08h while lane %0d holds half a strip", value, num_lanes - 1));
    end
    wait_idle(5000, "strip held open");
    wait_cycles(COPY_CYCLES);
    expect_reg(REG_STATUS, 0, 32'hFFFF, "STATUS after the strip held open finished");
    check_strips_done("ring");
  endtask

  // Each run is a process of its own, which keeps the simulator's build small.
  string run_names[12] = '{"workload", "repetitive", "full", "widths", "review", "short", "latency", "backpressure",
                           "resets", "isolation", "bist", "ring"};
  int active_run = -1;
  bit run_finished = 0;

  initial begin
    wait (active_run == 0);
    watchdog_cycles = 60000;
    run_sustained("random", 0);
    run_finished = 1;
  end

  initial begin
    wait (active_run == 1);
    watchdog_cycles = 60000;
    run_sustained("repetitive", 0);
    run_finished = 1;
  end

  initial begin
    wait (active_run == 2);
    watchdog_cycles = 120000;
    run_sustained("full", 1);
    run_finished = 1;
  end

  initial begin
    wait (active_run == 3);
    watchdog_cycles = 100000;
    run_cases("widths", 0);
    run_finished = 1;
  end

  initial begin
    wait (active_run == 4);
    watchdog_cycles = 100000;
    run_cases("review", 2);
    run_in_order("queue");
    run_finished = 1;
  end

  initial begin
    wait (active_run == 5);
    watchdog_cycles = 60000;
    run_short();
    run_finished = 1;
  end

  initial begin
    wait (active_run == 6);
    watchdog_cycles = 150000;
    run_latency();
    run_finished = 1;
  end

  initial begin
    wait (active_run == 7);
    watchdog_cycles = 200000;
    run_backpressure();
    run_finished = 1;
  end

  initial begin
    wait (active_run == 8);
    check_startup = 1;
    watchdog_cycles = 150000;
    run_resets();
    run_finished = 1;
  end

  initial begin
    wait (active_run == 9);
    watchdog_cycles = 150000;
    run_isolation();
    run_finished = 1;
  end

  initial begin
    wait (active_run == 10);
    watchdog_cycles = 150000;
    run_bist();
    run_finished = 1;
  end

  initial begin
    wait (active_run == 11);
    watchdog_cycles = 60000;
    run_ring();
    run_finished = 1;
  end

  // main
  initial begin
    int seed;

    cycle = 0;
    error_count = 0;
    first_error = "";
    foreach (restart_count[i]) begin
      restart_count[i] = 0;
    end
    watchdog_cycles = 0;
    store = new();
    board = new(store);
    source = new(store, board);
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    foreach (run_names[i]) begin
      if (run_names[i] == test_name) begin
        active_run = i;
      end
    end
    if (active_run < 0) begin
      fail($sformatf("no run is named %s", test_name));
      finish_run();
    end
    wait (run_finished);

    wait_cycles(50);
    if (!(source.idle() && board.idle())) begin
      source.report("end of run");
    end
    note($sformatf("%0d clk cycles", cycle));
    finish_run();
  end

endmodule

package grebe_tb_traffic_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;

  localparam int FILE_BYTES = 1 << 20;
  localparam int FILE_WORDS = 1 << 14;

  // When a beat is taken, up to seven beats of its strip, itself included, are still in the top and
  // the lane. Their 112 bytes take the lane 112 cycles, so a final beat this much later finds it empty.
  localparam int FINAL_QUIET = 150;

  // case strips
  class strip_store;
    logic [31:0] file_idx[FILE_WORDS];
    logic [7:0] file_in[FILE_BYTES];
    logic [7:0] file_out[FILE_BYTES];
    byte unsigned pool_in[$];
    byte unsigned pool_out[$];
    int in_offset[$];
    int in_length[$];
    int out_offset[$];
    int out_length[$];
    string case_name[$];
    int case_number[$];

    function bit readable(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s cannot be read", path));
        return 0;
      end
      $fclose(handle);
      return 1;
    endfunction

    function void load(string folder, string name, output int first, output int count);
      string base;
      int total;
      base = {folder, "/", name};
      first = in_offset.size();
      count = 0;
      if (!readable({base, ".idx.hex"}) || !readable({base, ".in.hex"}) || !readable({base, ".out.hex"})) begin
        return;
      end
      foreach (file_idx[i]) begin
        file_idx[i] = '0;
      end
      $readmemh({base, ".idx.hex"}, file_idx);
      $readmemh({base, ".in.hex"}, file_in);
      $readmemh({base, ".out.hex"}, file_out);

      total = int'(file_idx[0]);
      if (total < 1 || 4 * total + 1 > FILE_WORDS) begin
        fail($sformatf("case %s lists %0d strips", name, total));
        return;
      end
      for (int strip = 0; strip < total; strip++) begin
        int source_in;
        int length_in;
        int source_out;
        int length_out;
        source_in = int'(file_idx[1 + 4 * strip]);
        length_in = int'(file_idx[2 + 4 * strip]);
        source_out = int'(file_idx[3 + 4 * strip]);
        length_out = int'(file_idx[4 + 4 * strip]);
        if (source_in < 0 || length_in < 0 || source_in + length_in > FILE_BYTES || source_out < 0 || length_out < 3
            || source_out + length_out > FILE_BYTES) begin
          fail($sformatf("case %s strip %0d lies outside its files", name, strip));
          return;
        end
        in_offset.push_back(pool_in.size());
        in_length.push_back(length_in);
        out_offset.push_back(pool_out.size());
        out_length.push_back(length_out);
        case_name.push_back(name);
        case_number.push_back(strip);
        for (int i = 0; i < length_in; i++) begin
          pool_in.push_back(byte'(file_in[source_in + i]));
        end
        for (int i = 0; i < length_out; i++) begin
          pool_out.push_back(byte'(file_out[source_out + i]));
        end
      end
      count = total;
      note($sformatf("case %s: %0d strips", name, total));
    endfunction

    function string label(int strip);
      return $sformatf("%s strip %0d (%0d bytes)", case_name[strip], case_number[strip], in_length[strip]);
    endfunction

    function int longest(int first, int count);
      int best;
      best = first;
      for (int strip = first; strip < first + count; strip++) begin
        if (in_length[strip] > in_length[best]) begin
          best = strip;
        end
      end
      return best;
    endfunction

    // the first strip of the given size, else the longest
    function int of_length(int first, int count, int bytes);
      for (int strip = first; strip < first + count; strip++) begin
        if (in_length[strip] == bytes) begin
          return strip;
        end
      end
      fail($sformatf("the case has no strip of %0d bytes", bytes));
      return longest(first, count);
    endfunction

    // the strip of at least the given size after skipping some, else the longest
    function int at_least(int first, int count, int bytes, int skip);
      int seen;
      int found;
      found = 0;
      for (int step = 0; step < count; step++) begin
        if (in_length[first + step] >= bytes) begin
          found++;
        end
      end
      if (found == 0) begin
        return longest(first, count);
      end
      seen = 0;
      skip = skip % found;
      for (int step = 0; step < count; step++) begin
        if (in_length[first + step] >= bytes) begin
          if (seen == skip) begin
            return first + step;
          end
          seen++;
        end
      end
      return longest(first, count);
    endfunction

    function bit stream_equal(byte_queue_t seen, int strip);
      if (seen.size() != out_length[strip]) begin
        return 0;
      end
      foreach (seen[i]) begin
        if (seen[i] != pool_out[out_offset[strip] + i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit data_equal(byte_queue_t data, int strip);
      if (data.size() != in_length[strip]) begin
        return 0;
      end
      foreach (data[i]) begin
        if (data[i] != pool_in[in_offset[strip] + i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function string stream_difference(byte_queue_t seen, int strip);
      foreach (seen[i]) begin
        if (i >= out_length[strip]) begin
          break;
        end
        if (seen[i] != pool_out[out_offset[strip] + i]) begin
          return $sformatf("stream byte %0d (beat %0d, byte %0d) is %02h, expected %02h", i, i / 16, i % 16, seen[i],
                           pool_out[out_offset[strip] + i]);
        end
      end
      if (seen.size() != out_length[strip]) begin
        return $sformatf("stream has %0d bytes, expected %0d", seen.size(), out_length[strip]);
      end
      return "stream as expected";
    endfunction

    function string data_difference(byte_queue_t data, int strip);
      foreach (data[i]) begin
        if (i >= in_length[strip]) begin
          break;
        end
        if (data[i] != pool_in[in_offset[strip] + i]) begin
          return $sformatf("decoded byte %0d is %02h, sent %02h", i, data[i], pool_in[in_offset[strip] + i]);
        end
      end
      if (data.size() != in_length[strip]) begin
        return $sformatf("decoded %0d bytes, sent %0d", data.size(), in_length[strip]);
      end
      return "decoded data as sent";
    endfunction

    function bit stream_prefix(byte_queue_t seen, int length, int strip);
      if (length > out_length[strip]) begin
        return 0;
      end
      for (int i = 0; i < length; i++) begin
        if (seen[i] != pool_out[out_offset[strip] + i]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // expected strips and packets
  class scoreboard;
    strip_store store;
    int num_lanes;
    int strip_of[int];
    bit candidate[int];
    bit must_vanish[int];
    bit must_flag[int];
    bit measure[int];
    longint vanish_deadline[int];
    longint first_cycle[int];
    longint final_cycle[int];
    int final_ahead[int];
    bit completed_serial[int];
    bit aborted_serial[int];
    int next_serial;
    int expected[TIDS][$];
    byte unsigned packet[TIDS][$];
    int packet_sent_bytes[TIDS];
    bit packet_open[TIDS];
    int completed[TIDS];
    int aborted[TIDS];
    int vanished[TIDS];
    bit aborted_since_mark[TIDS];
    int latency_max;
    int latency_count;
    int timing[$];
    bit lanes_off;

    function new(strip_store store);
      this.store = store;
      num_lanes = MAX_LANES;
      next_serial = 0;
      latency_max = 0;
      latency_count = 0;
      lanes_off = 0;
      for (int tid = 0; tid < TIDS; tid++) begin
        packet_sent_bytes[tid] = 0;
        packet_open[tid] = 0;
        completed[tid] = 0;
        aborted[tid] = 0;
        vanished[tid] = 0;
        aborted_since_mark[tid] = 0;
      end
    endfunction

    function string label(int serial);
      return $sformatf("%s, serial %0d", store.label(strip_of[serial]), serial);
    endfunction

    // other lanes busy
    function bit others_busy(int tid);
      for (int other = 0; other < TIDS; other++) begin
        if (other != tid && (expected[other].size() > 0 || packet_open[other])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // the count ends only while m_axis_tready stays high
    function void ready_low();
      foreach (timing[i]) begin
        measure[timing[i]] = 0;
      end
      timing.delete();
    endfunction

    function void start_timing(int serial, int ahead);
      final_cycle[serial] = cycle;
      final_ahead[serial] = ahead;
      measure[serial] = 1;
      timing.push_back(serial);
    endfunction

    function int add(int tid, int strip, bit maybe_lost, bit lost);
      int serial;
      serial = next_serial;
      next_serial++;
      strip_of[serial] = strip;
      candidate[serial] = maybe_lost || lost;
      must_vanish[serial] = lost;
      must_flag[serial] = lost;
      measure[serial] = 0;
      vanish_deadline[serial] = -1;
      final_ahead[serial] = -1;
      completed_serial[serial] = 0;
      aborted_serial[serial] = 0;
      if (tid < num_lanes) begin
        expected[tid].push_back(serial);
      end
      return serial;
    endfunction

    function void forget(int tid, int serial);
      for (int i = 0; i < expected[tid].size(); i++) begin
        if (expected[tid][i] == serial) begin
          expected[tid].delete(i);
          return;
        end
      end
    endfunction

    // reset candidates
    function void mark_candidates(int lane);
      for (int i = 0; i < expected[lane].size(); i++) begin
        candidate[expected[lane][i]] = 1;
      end
      aborted_since_mark[lane] = 0;
    endfunction

    // the rasterizer and band store are reset with rst_n
    function void abandon();
      for (int tid = 0; tid < TIDS; tid++) begin
        expected[tid].delete();
        packet[tid].delete();
        packet_open[tid] = 0;
        completed[tid] = 0;
        aborted_since_mark[tid] = 0;
      end
    endfunction

    function void drop_open_packets();
      for (int tid = 0; tid < TIDS; tid++) begin
        packet[tid].delete();
        packet_open[tid] = 0;
      end
    endfunction

    // Candidates left without a packet have vanished. Returns whether one of
    // them was sent to a lane held in reset, which must set its flag.
    function bit settle(int lane);
      bit flag_needed;
      flag_needed = 0;
      if (packet_open[lane]) begin
        fail($sformatf("TID %0d still has an open packet after the reset", lane));
      end
      while (expected[lane].size() > 0 && candidate[expected[lane][0]]) begin
        int serial;
        serial = expected[lane].pop_front();
        vanished[lane]++;
        flag_needed |= must_flag[serial];
        note($sformatf("TID %0d: %s vanished", lane, label(serial)));
      end
      aborted_since_mark[lane] = 0;
      return flag_needed;
    endfunction

    function bit idle();
      for (int tid = 0; tid < TIDS; tid++) begin
        if (expected[tid].size() > 0 || packet_open[tid]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit any_open();
      for (int tid = 0; tid < TIDS; tid++) begin
        if (packet_open[tid]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void output_beat(logic [127:0] data, logic [15:0] keep, logic last, int tid, logic user);
      int bytes;
      bytes = 0;
      for (int j = 0; j < 16; j++) begin
        bytes += int'(keep[j]);
      end
      if (lanes_off) begin
        fail($sformatf("m_axis beat on TID %0d while every lane is isolated", tid));
      end
      packet_sent_bytes[tid] = packet[tid].size();
      if (!user) begin
        for (int j = 0; j < bytes; j++) begin
          packet[tid].push_back(data[8 * j +: 8]);
        end
      end
      packet_open[tid] = !last;
      if (last) begin
        packet_done(tid, user);
        packet[tid].delete();
      end
    endfunction

    function void packet_done(int tid, bit user);
      byte_queue_t data;
      string problem;
      int match;
      int serial;

      if (expected[tid].size() == 0) begin
        fail($sformatf("TID %0d sent a packet of %0d bytes (TUSER %0b) with no strip outstanding", tid, packet[tid].size(),
                       user));
        return;
      end

      if (user) begin
        serial = expected[tid].pop_front();
        if (!candidate[serial]) begin
          fail($sformatf("TID %0d closed %s with TUSER although no reset reached it", tid, label(serial)));
        end else if (!store.stream_prefix(packet[tid], packet_sent_bytes[tid], strip_of[serial])) begin
          fail($sformatf("TID %0d aborted %s after bytes that differ from its stream: %s", tid, label(serial),
                         store.stream_difference(packet[tid], strip_of[serial])));
        end
        aborted_serial[serial] = 1;
        aborted[tid]++;
        aborted_since_mark[tid] = 1;
        note($sformatf("TID %0d closed %s as aborted after %0d bytes", tid, label(serial), packet_sent_bytes[tid]));
        return;
      end

      problem = lzw_decode(packet[tid], data);

      // strips lost to a reset may stand ahead of the one that arrived
      match = -1;
      if (problem == "") begin
        for (int i = 0; i < expected[tid].size(); i++) begin
          int strip;
          strip = strip_of[expected[tid][i]];
          if (store.data_equal(data, strip) && store.stream_equal(packet[tid], strip)) begin
            match = i;
            break;
          end
          if (!candidate[expected[tid][i]]) begin
            break;
          end
        end
      end

      if (match < 0) begin
        serial = expected[tid].pop_front();
        if (problem != "") begin
          fail($sformatf("TID %0d %s does not decode: %s; %s", tid, label(serial), problem,
                         store.stream_difference(packet[tid], strip_of[serial])));
        end else begin
          fail($sformatf("TID %0d %s: %s; %s", tid, label(serial), store.stream_difference(packet[tid], strip_of[serial]),
                         store.data_difference(data, strip_of[serial])));
        end
        return;
      end

      for (int i = 0; i < match; i++) begin
        serial = expected[tid].pop_front();
        vanished[tid]++;
        note($sformatf("TID %0d: %s vanished at a reset", tid, label(serial)));
      end

      serial = expected[tid].pop_front();
      if (must_vanish[serial]) begin
        fail($sformatf("TID %0d compressed %s although it was sent while the lane was held in reset", tid, label(serial)));
      end
      if (candidate[serial] && aborted_since_mark[tid]) begin
        fail($sformatf("TID %0d completed %s after an earlier strip of the lane was aborted by the same reset", tid,
                       label(serial)));
      end
      completed_serial[serial] = 1;
      completed[tid]++;
      foreach (timing[i]) begin
        if (timing[i] == serial) begin
          timing.delete(i);
          break;
        end
      end
      if (measure[serial] && !others_busy(tid)) begin
        int latency;
        latency = int'(cycle - final_cycle[serial]) - final_ahead[serial];
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        note($sformatf("TID %0d %s: End of Information %0d cycles after the last byte (final beat of %0d bytes)", tid,
                       label(serial), latency, final_ahead[serial] + 1));
      end
    endfunction
  endclass

  // s_axis source
  class traffic_source;
    strip_store store;
    scoreboard board;
    beat_t beats[TIDS][$];
    bit hold[TIDS];
    longint not_before[TIDS];
    longint last_handshake[TIDS];
    int gap_percent;
    bit presenting;
    int present_tid;
    int round_robin;
    int bad_tid_beats;
    longint first_input_cycle;
    longint window_start;
    longint window_end;
    int window_bytes[TIDS];
    bit window_starved[TIDS];

    function new(strip_store store, scoreboard board);
      this.store = store;
      this.board = board;
      gap_percent = 0;
      presenting = 0;
      present_tid = 0;
      round_robin = 0;
      bad_tid_beats = 0;
      first_input_cycle = -1;
      window_start = -1;
      window_end = -1;
      for (int tid = 0; tid < TIDS; tid++) begin
        hold[tid] = 0;
        not_before[tid] = 0;
        last_handshake[tid] = -1000;
        window_bytes[tid] = 0;
        window_starved[tid] = 0;
      end
    endfunction

    static function int ones(logic [15:0] value);
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        count += int'(value[i]);
      end
      return count;
    endfunction

    static function logic [15:0] random_mask(int count);
      logic [15:0] mask;
      mask = '0;
      while (ones(mask) < count) begin
        mask[$urandom_range(15)] = 1'b1;
      end
      return mask;
    endfunction

    // Queue one strip as beats of the given shape; bytes not kept carry
    // random values. Returns the strip's serial number.
    function int queue_strip(int tid, int strip, shape_t shape, int final_bytes = 0, bit maybe_lost = 0,
                             bit lost = 0);
      beat_t beat;
      int serial;
      int length;
      int position;

      serial = board.add(tid, strip, maybe_lost, lost);
      length = store.in_length[strip];
      position = 0;
      beat.first = 1;
      beat.serial = serial;
      beat.gap_before = 0;

      while (1) begin
        logic [15:0] mask;
        int take;
        int remaining;
        remaining = length - position;
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        beat.last = 0;

        case (shape)
          SHAPE_FULL, SHAPE_ZERO_LAST: begin
            take = (remaining < 16) ? remaining : 16;
            mask = 16'((32'd1 << take) - 1);
          end
          SHAPE_SINGLE: begin
            mask = (remaining > 0) ? 16'(1 << $urandom_range(15)) : 16'd0;
          end
          SHAPE_SPARSE: begin
            case ($urandom_range(5))
              0: mask = 16'h5555;
              1: mask = 16'hAAAA;
              2: mask = 16'h8001;
              3: mask = 16'h7FFE;
              4: mask = 16'hF00F;
              default: mask = 16'hEEEE;
            endcase
          end
          SHAPE_RANDOM: begin
            case ($urandom_range(9))
              0: mask = 16'h0000;
              1, 2, 3: mask = random_mask($urandom_range(1, 16));
              4, 5, 6: mask = 16'hFFFF;
              default: begin
                int start;
                int run;
                start = $urandom_range(15);
                run = $urandom_range(1, 16 - start);
                mask = 16'(((32'd1 << run) - 1) << start);
              end
            endcase
          end
          default: begin
            // latency: the final beat alone holds final_bytes, after a pause
            if (remaining > final_bytes) begin
              take = remaining - final_bytes;
              take = (take < 16) ? take : 16;
              mask = 16'((32'd1 << take) - 1);
            end else begin
              if ($urandom_range(1) == 0) begin
                mask = 16'(((32'd1 << remaining) - 1) << $urandom_range(16 - remaining));
              end else begin
                mask = random_mask(remaining);
              end
              if (position > 0) begin
                beat.gap_before = FINAL_QUIET;
              end
            end
          end
        endcase

        // trim the mask to the bytes left
        take = 0;
        for (int j = 0; j < 16; j++) begin
          if (mask[j]) begin
            if (take >= remaining) begin
              mask[j] = 1'b0;
            end else begin
              take++;
            end
          end
        end

        beat.keep = mask;
        for (int j = 0; j < 16; j++) begin
          if (mask[j]) begin
            beat.data[8 * j +: 8] = store.pool_in[store.in_offset[strip] + position];
            position++;
          end
        end

        if (position == length) begin
          if (shape == SHAPE_ZERO_LAST || (shape == SHAPE_RANDOM && $urandom_range(4) == 0)) begin
            beats[tid].push_back(beat);
            beat.first = 0;
            beat.gap_before = 0;
            beat.data = {$urandom, $urandom, $urandom, $urandom};
            beat.keep = '0;
          end
          beat.last = 1;
          beats[tid].push_back(beat);
          break;
        end
        beats[tid].push_back(beat);
        beat.first = 0;
        beat.gap_before = 0;
      end
      return serial;
    endfunction

    // next beat, round robin
    function bit next_beat(output beat_t beat, output int tid);
      tid = 0;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        return 0;
      end
      for (int step = 0; step < TIDS; step++) begin
        int candidate_tid;
        candidate_tid = (round_robin + step) % TIDS;
        if (beats[candidate_tid].size() == 0) begin
          continue;
        end
        beat = beats[candidate_tid][0];
        if ((beat.first && hold[candidate_tid]) || cycle < last_handshake[candidate_tid] + longint'(beat.gap_before)
            || cycle < not_before[candidate_tid]) begin
          continue;
        end
        tid = candidate_tid;
        presenting = 1;
        present_tid = tid;
        round_robin = (tid + 1) % TIDS;
        return 1;
      end
      return 0;
    endfunction

    function void handshake();
      beat_t beat;
      int bytes;
      int tid;
      longint quiet;
      tid = present_tid;
      beat = beats[tid].pop_front();
      presenting = 0;
      quiet = cycle - last_handshake[tid];
      last_handshake[tid] = cycle;
      bytes = ones(beat.keep);
      if (first_input_cycle < 0) begin
        first_input_cycle = cycle;
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_bytes[tid] += bytes;
      end
      if (tid >= board.num_lanes) begin
        bad_tid_beats++;
      end
      if (beat.first) begin
        board.first_cycle[beat.serial] = cycle;
        if (board.vanish_deadline[beat.serial] >= 0 && cycle > board.vanish_deadline[beat.serial]) begin
          board.must_vanish[beat.serial] = 0;
          board.must_flag[beat.serial] = 0;
        end
      end
      // a final beat after the quiet time reaches an empty lane
      if (beat.last && bytes > 0 && quiet >= FINAL_QUIET && tid < board.num_lanes && !board.others_busy(tid)) begin
        board.start_timing(beat.serial, bytes - 1);
      end
    endfunction

    // delay a strip
    function void delay_strip(int tid, int serial, int cycles);
      for (int i = 0; i < beats[tid].size(); i++) begin
        if (beats[tid][i].serial == serial && beats[tid][i].first) begin
          beats[tid][i].gap_before = cycles;
          return;
        end
      end
    endfunction

    // Take back the strips of a TID that have not started, as the rasterizer
    // does when it learns of a reset. A packet that has begun, or whose first
    // beat is on offer, is sent to its end.
    function void withdraw(int tid);
      int kept;
      kept = 0;
      if (beats[tid].size() > 0 && (!beats[tid][0].first || (presenting && present_tid == tid))) begin
        while (!beats[tid][kept].last) begin
          kept++;
        end
        kept++;
      end
      while (beats[tid].size() > kept) begin
        beat_t beat;
        beat = beats[tid].pop_back();
        if (beat.first) begin
          board.forget(tid, beat.serial);
        end
      end
    endfunction

    function void abandon();
      presenting = 0;
      for (int tid = 0; tid < TIDS; tid++) begin
        beats[tid].delete();
      end
    endfunction

    function bit idle();
      if (presenting) begin
        return 0;
      end
      for (int tid = 0; tid < TIDS; tid++) begin
        if (beats[tid].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // from the first beat of a sustained run to the end of its window
    function void watch_window();
      if (window_end >= 0 && cycle < window_end) begin
        for (int tid = 0; tid < board.num_lanes; tid++) begin
          if (beats[tid].size() == 0 && !window_starved[tid]) begin
            window_starved[tid] = 1;
            fail($sformatf("lane %0d ran out of strips, %0d cycles before the window ends at clk cycle %0d", tid,
                           window_end - cycle, window_end));
          end
        end
      end
    endfunction

    function bit starved();
      for (int tid = 0; tid < board.num_lanes; tid++) begin
        if (window_starved[tid]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void report(string what);
      for (int tid = 0; tid < TIDS; tid++) begin
        if (beats[tid].size() > 0 || board.expected[tid].size() > 0 || board.packet_open[tid]) begin
          string head;
          head = (board.expected[tid].size() > 0) ? board.label(board.expected[tid][0]) : "none";
          fail($sformatf("%s: TID %0d has %0d beats unsent, %0d strips outstanding (first %s), %0d bytes in an open packet",
                         what, tid, beats[tid].size(), board.expected[tid].size(), head, board.packet[tid].size()));
        end
      end
    endfunction
  endclass

endpackage

module grebe_tb_stage_probe #(
  parameter int LANES = 6
);
  import grebe_tb_pkg::*;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    longint final_in;
    longint trunk;
    longint lane_in;
    longint token;
    longint step_start;
    longint step_end;
    longint final_codes;
    longint packer_in;
    longint word_out;
    longint lane_out;
    longint issue;
    int     ahead;
    int     token_bytes;
    int     final_bits;
    int     split;
    int     half;
    bit     open;
    string  line;

    function automatic int ones(logic [15:0] value);
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        count += int'(value[i]);
      end
      return count;
    endfunction

    function automatic string span(longint from, longint to);
      return (from < 0 || to < 0) ? "unseen" : $sformatf("%0d", to - from);
    endfunction

    always @(posedge grebe_lzw_tb.clk) begin
      // final beat at s_axis
      if (grebe_lzw_tb.dut.s_axis_tvalid && grebe_lzw_tb.dut.s_axis_tready && grebe_lzw_tb.dut.s_axis_tlast
          && grebe_lzw_tb.dut.s_axis_tid == 4'(lane) && grebe_lzw_tb.dut.s_axis_tkeep != '0) begin
        final_in = cycle;
        ahead = ones(grebe_lzw_tb.dut.s_axis_tkeep) - 1;
        trunk = -1;
        lane_in = -1;
        token = -1;
        step_start = -1;
        step_end = -1;
        final_codes = -1;
        packer_in = -1;
        word_out = -1;
        lane_out = -1;
        issue = -1;
        token_bytes = -1;
        final_bits = -1;
        split = 0;
        half = 0;
        open = 1;
      end

      if (open) begin
        // distributor
        if (grebe_lzw_tb.dut.u_distributor.launch[lane] && grebe_lzw_tb.dut.u_distributor.head_last) begin
          trunk = cycle;
        end
        if (grebe_lzw_tb.dut.in_valid[lane] && grebe_lzw_tb.dut.in_ready[lane] && grebe_lzw_tb.dut.in_last[lane]) begin
          lane_in = cycle;
        end

        // aligner and step engine
        if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_aligner.form
            && grebe_lzw_tb.dut.g_lane[lane].u_lane.u_aligner.form_last) begin
          token = cycle;
        end
        if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.start
            && grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.tok_last) begin
          step_start = cycle;
          token_bytes = int'(grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.tok_nbytes);
          if (token_bytes == 0) begin
            step_end = cycle;
          end
        end
        if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.step_b
            && grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.step_last) begin
          step_end = cycle;
        end
        if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.final_pending) begin
          final_codes = cycle;
          final_bits = int'(grebe_lzw_tb.dut.g_lane[lane].u_lane.u_engine.u_resolve.format_len);
        end

        // packer
        if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_packer.chunk_push
            && grebe_lzw_tb.dut.g_lane[lane].u_lane.u_packer.chunk_last) begin
          packer_in = cycle;
        end
        if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_packer.emit) begin
          if (grebe_lzw_tb.dut.g_lane[lane].u_lane.u_packer.emit_last) begin
            word_out = cycle;
          end else if (packer_in >= 0 && packer_in < cycle) begin
            split = 1;
          end
        end

        // collector
        if (grebe_lzw_tb.dut.out_valid[lane] && grebe_lzw_tb.dut.out_ready[lane] && grebe_lzw_tb.dut.out_last[lane]) begin
          lane_out = cycle;
        end
        if (grebe_lzw_tb.dut.u_collector.issue && grebe_lzw_tb.dut.u_collector.grant[lane]
            && grebe_lzw_tb.dut.u_collector.beat_last) begin
          issue = cycle;
          half = (grebe_lzw_tb.dut.u_collector.beat_keep[15:8] != '0) ? 2 : 1;
        end

        if (grebe_lzw_tb.dut.m_axis_tvalid && grebe_lzw_tb.dut.m_axis_tready && grebe_lzw_tb.dut.m_axis_tlast
            && grebe_lzw_tb.dut.m_axis_tid == 4'(lane)) begin
          open = 0;
          line = $sformatf("STAGES TID %0d, %0d bytes ahead, last token of %0d, final codes of %0d bits, split %0d",
                           lane, ahead, token_bytes, final_bits, split);
          line = {line, $sformatf(", last word in half %0d: input register %s, trunk %s, lane input %s, aligner %s",
                                  half, span(final_in, trunk), span(trunk, lane_in), span(lane_in, token),
                                  span(token, step_start))};
          line = {line, $sformatf(", step %s, final codes %s, packer flush %s, lane output %s, collector %s",
                                  span(step_start, step_end), span(step_end, final_codes),
                                  span(final_codes, word_out), span(word_out, lane_out), span(lane_out, issue))};
          line = {line, $sformatf(", output register %s, total %0d", span(issue, cycle),
                                  int'(cycle - final_in) - ahead)};
          $display("%s", line);
        end
      end
    end
  end

endmodule

bind grebe_lzw_tb grebe_tb_stage_probe u_stage_probe ();

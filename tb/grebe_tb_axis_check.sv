module grebe_tb_axis_check (
  input logic clk,
  input logic rst_n,
  input int num_lanes,
  input bit check_startup,
  input logic s_axis_tready,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic [15:0] m_axis_tkeep,
  input logic m_axis_tlast,
  input logic [3:0] m_axis_tid,
  input logic m_axis_tuser
);
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;

  logic reset_seen;
  logic rst_n_previous;
  logic stalled;
  logic [127:0] held_data;
  logic [15:0] held_keep;
  logic held_last;
  logic [3:0] held_tid;
  logic held_user;
  int cycles_after_reset;

  initial begin
    reset_seen = 0;
    rst_n_previous = 1;
    stalled = 0;
    cycles_after_reset = -1;
  end

  always @(posedge clk) begin
    // outputs are judged from the second edge of a reset on, since the first edge is the one that resets them
    if (!rst_n && !rst_n_previous) begin
      reset_seen = 1;
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid is high while rst_n is low");
      end
      if (s_axis_tready) begin
        fail("s_axis_tready is high while rst_n is low");
      end
    end
    // s_axis_tready stays low for 19 cycles after reset ends and is high in the 20th
    if (rst_n && !rst_n_previous && check_startup) begin
      cycles_after_reset = 0;
    end else if (rst_n && cycles_after_reset >= 0) begin
      cycles_after_reset++;
      if (s_axis_tready || cycles_after_reset > 100) begin
        if (cycles_after_reset != 20) begin
          fail($sformatf("s_axis_tready rises in cycle %0d after rst_n, not in cycle 20", cycles_after_reset));
        end
        cycles_after_reset = -1;
      end
    end
    rst_n_previous = rst_n;

    if (!rst_n || !reset_seen) begin
      stalled = 0;
    end else begin
      // beat held until taken
      if (stalled) begin
        if (!m_axis_tvalid) begin
          fail($sformatf("m_axis_tvalid fell on TID %0d before the beat was taken", held_tid));
        end else if (m_axis_tdata != held_data || m_axis_tkeep != held_keep || m_axis_tlast != held_last
                     || m_axis_tid != held_tid || m_axis_tuser != held_user) begin
          fail($sformatf("m_axis beat on TID %0d changed while m_axis_tready was low", held_tid));
        end
      end

      if (m_axis_tvalid) begin
        if (int'(m_axis_tid) >= num_lanes) begin
          fail($sformatf("m_axis_tid %0d names no lane", m_axis_tid));
        end
        if ((m_axis_tkeep & (m_axis_tkeep + 16'd1)) != 16'd0) begin
          fail($sformatf("m_axis_tkeep %04h on TID %0d is not contiguous from byte 0", m_axis_tkeep, m_axis_tid));
        end
        if (m_axis_tuser && (!m_axis_tlast || m_axis_tkeep != 16'd0 || m_axis_tdata != '0)) begin
          fail($sformatf("closing beat on TID %0d has TLAST %0b, TKEEP %04h and TDATA %032h", m_axis_tid, m_axis_tlast,
                         m_axis_tkeep, m_axis_tdata));
        end
        if (!m_axis_tuser && (m_axis_tkeep == 16'd0 || (!m_axis_tlast && m_axis_tkeep != 16'hFFFF))) begin
          fail($sformatf("m_axis beat on TID %0d with TLAST %0b has TKEEP %04h", m_axis_tid, m_axis_tlast, m_axis_tkeep));
        end
        for (int j = 0; j < 16; j++) begin
          if (!m_axis_tkeep[j] && m_axis_tdata[8 * j +: 8] != 8'd0) begin
            fail($sformatf("m_axis beat on TID %0d has byte %0d outside TKEEP set to %02h", m_axis_tid, j,
                           m_axis_tdata[8 * j +: 8]));
            break;
          end
        end
      end

      stalled = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_tid = m_axis_tid;
      held_user = m_axis_tuser;
    end
  end

endmodule

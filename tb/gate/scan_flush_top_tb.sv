`ifndef GREBE_DUT
`define GREBE_DUT grebe_lzw
`endif
`ifndef GREBE_LANES
`define GREBE_LANES 6
`endif
`ifndef GREBE_TOP_CHAINS
`define GREBE_TOP_CHAINS 4
`endif

module scan_flush_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TOP_CHAINS = `GREBE_TOP_CHAINS;
  localparam int CHAINS = 4 * `GREBE_LANES + TOP_CHAINS;

  logic              clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  logic              s_axis_tready;
  logic              m_axis_tvalid;
  logic [127:0]      m_axis_tdata;
  logic [15:0]       m_axis_tkeep;
  logic              m_axis_tlast;
  logic [3:0]        m_axis_tid;
  logic              m_axis_tuser;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic              ring_out_ack;
  logic [15:0]       ring_out_addr;
  logic [31:0]       ring_out_data;

  // both clocks shift at 100 MHz, in phase
  always #5 clk = ~clk;

  `GREBE_DUT dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tid     (4'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // the top's own chains may be no longer than the lanes' chains, which then set the shift count
  gate_scan_shifter #(
    .CHAINS       (CHAINS),
    .BOUNDED_FROM (CHAINS - TOP_CHAINS)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    #20;
    $finish;
  end

endmodule

module grebe_tb_ring_check (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_in_valid,
  input logic ring_in_write,
  input logic ring_in_ack,
  input logic [15:0] ring_in_addr,
  input logic [31:0] ring_in_data,
  input logic ring_out_valid,
  input logic ring_out_write,
  input logic ring_out_ack,
  input logic [15:0] ring_out_addr,
  input logic [31:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;

  frame_t entered;
  logic entered_in_reset;
  logic primed;
  logic reset_seen;

  initial begin
    primed = 0;
    reset_seen = 0;
  end

  function automatic bit in_range(logic [15:0] addr);
    return addr >= RING_BASE && addr <= RING_BASE + 16'h00FF;
  endfunction

  always @(posedge ring_clk) begin
    frame_t left;
    left = '{ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};

    // the frame that entered at the previous edge leaves now
    if (primed && reset_seen) begin
      if (entered_in_reset) begin
        if (left.valid) begin
          fail($sformatf("ring frame to %04h sampled in ring_rst_n left with valid high", entered.addr));
        end
      end else if (entered.valid && !entered.ack && in_range(entered.addr)) begin
        if (!left.valid || !left.ack || left.write != entered.write || left.addr != entered.addr) begin
          fail($sformatf("ring frame to %04h (write %0b) left as valid %0b ack %0b write %0b addr %04h", entered.addr,
                         entered.write, left.valid, left.ack, left.write, left.addr));
        end else if (entered.write && left.data != entered.data) begin
          fail($sformatf("ring write to %04h left with data %08h, sent %08h", entered.addr, left.data, entered.data));
        end
      end else if (left != entered) begin
        fail($sformatf("ring frame valid %0b ack %0b addr %04h data %08h left changed: valid %0b ack %0b addr %04h data %08h",
                       entered.valid, entered.ack, entered.addr, entered.data, left.valid, left.ack, left.addr, left.data));
      end
    end

    if (!ring_rst_n) begin
      reset_seen = 1;
    end
    entered = '{ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data};
    entered_in_reset = !ring_rst_n;
    primed = 1;
  end

endmodule
